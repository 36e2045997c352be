# Shared steps of the equivalence jobs, sourced by run_eqcheck.sh and
# run_eqcheck_netlists.sh

# Work in the real folder, with every input one folder below: eqcheck refuses
# paths through a link and inputs in its own folder. Sets work and enters it.
eq_enter() {
  mkdir -p "$1"
  work=$(realpath "$1")
  rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
  mkdir -p "$work/in"
  cd "$work"
}

# Copy the SS views of the flavours that the netlists use, the SRAMs last,
# into in/, and list them in libs
eq_libraries() {
  platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
  vts=${ASAP7_USE_VT:?ASAP7_USE_VT is not set}
  libs=""
  for vt in $vts; do
    for group in SEQ AO INVBUF OA SIMPLE; do
      for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*; do
        cp "$lib" in/
        libs="$libs in/$(basename "$lib")"
      done
    done
  done
  for macro in fakeram_256x64 fakeram_256x128 fakeram7_64x28; do
    cp "$platform/lib/NLDM/$macro.lib" in/
    libs="$libs in/$macro.lib"
  done
}

# List the libraries in libs as the job's liberty_files line
eq_liberty_line() {
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
}

# The job's lines that both jobs share: libraries, clocks, the scan enable
# held low, threads, the bound and the outputs
eq_common_lines() {
  eq_liberty_line
  echo "clock: [core_clk, cfg_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
}

# Prove the job in job.yaml; only exit 0 is a pass
eq_prove() {
  echo "eqcheck: proving $1"
  status=0
  eqcheck --config job.yaml > run.log 2>&1 || status=$?
  tail -5 run.log
  if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status)" >&2
    exit 1
  fi
  echo "eqcheck: PASS"
}
