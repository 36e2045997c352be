#!/bin/sh
# Equivalence of a layout netlist with a synthesized netlist of the same RTL
# usage: run_eqcheck_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST WORK_DIR
#
# The metal ECO's netlist keeps the base synthesis's register names but not
# its net names, so the patched synthesis's stage hints don't fit it. The
# metal ECO is proved equal to the patched RTL in two steps: the patched
# synthesis against the patched RTL (run_eqcheck.sh with its own hints), and
# the metal ECO's netlist against that synthesis here, registers paired by
# name and the one new register by behaviour.
set -eu

golden=$(realpath "$1")
candidate=$(realpath "$2")
work="$3"
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
vts=${ASAP7_USE_VT:?ASAP7_USE_VT is not set}

# Work in the real folder, with every input one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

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
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: olney_pwg"
  echo "verilog_design2_top: olney_pwg"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "clock: [core_clk, cfg_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Prove; only exit 0 is a pass
echo "eqcheck: proving $(basename "$candidate") against $(basename "$golden")"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)" >&2
  exit 1
fi
echo "eqcheck: PASS"
