#!/bin/sh
# Equivalence of a layout netlist with the RTL
# usage: run_eqcheck.sh NETLIST STAGES_DIR WORK_DIR LANES RTL_FILES..
set -eu

netlist=$(realpath "$1")
stages=$(realpath "$2")
work="$3"
lanes="$4"
shift 4
rtl=""
for file in "$@"; do
  rtl="$rtl $(realpath "$file")"
done
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
vts=${ASAP7_USE_VT:?ASAP7_USE_VT is not set}

# Work in the real folder, with every input one folder below: eqcheck refuses
# paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Collect the SS views that the netlist uses, the SRAMs last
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

# Write the reference. The RTL ties scan_out low and the layout gates it with
# scan_en, so with scan_en held low the scan outputs are compared too.
echo "eqcheck: writing the reference, LANES=$lanes"
gatesyn ref --top olney_pwg -G LANES="$lanes" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --findings in/ref.findings -o in/ref.v $rtl > reference.log 2>&1 \
  || { tail -20 reference.log; exit 1; }
cp "$netlist" in/net.v
cp -r "$stages" in/stages

# Let an x of the RTL take any value where the reference's findings name one:
# the claim is then weaker, so list what was found
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings > open_values.txt; then
  golden_x=dont_care
  echo "eqcheck: golden_x dont_care for $(wc -l < open_values.txt) findings of the reference (open_values.txt):"
  sed 's/^/  /' open_values.txt | head -20
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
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
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, cfg_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Prove; only exit 0 is a pass
echo "eqcheck: proving $(basename "$netlist") against the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status)" >&2
  exit 1
fi
echo "eqcheck: PASS"
