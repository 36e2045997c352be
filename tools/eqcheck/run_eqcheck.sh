#!/bin/sh
# Equivalence of a layout netlist with the RTL
# usage: run_eqcheck.sh NETLIST STAGES_DIR WORK_DIR LANES RTL_FILES..
# CYCLES_PER_US in the environment gives the RTL's time base
set -eu

. "$(dirname "$0")/common.sh"
netlist=$(realpath "$1")
stages=$(realpath "$2")
work_dir="$3"
lanes="$4"
cycles_per_us=${CYCLES_PER_US:?CYCLES_PER_US is not set}
shift 4
rtl=""
for file in "$@"; do
  rtl="$rtl $(realpath "$file")"
done
eq_enter "$work_dir"
eq_libraries

# Write the reference. The RTL ties scan_out low and the layout gates it with
# scan_en, so with scan_en held low the scan outputs are compared too.
echo "eqcheck: writing the reference, LANES=$lanes, $cycles_per_us cycles per microsecond"
gatesyn ref --top olney_pwg -G LANES="$lanes" -D OLNEY_CYCLES_PER_US="$cycles_per_us" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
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
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "hints: ['in/stages']"
  eq_common_lines
} > job.yaml

eq_prove "$(basename "$netlist") against the RTL"
