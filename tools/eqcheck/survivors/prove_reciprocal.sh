#!/bin/sh
# Equivalence of the reciprocal with a mutated copy
# usage: prove_reciprocal.sh PATCH WORK_DIR NAME
set -eu

patch_file=$(realpath "$1")
work="$2"
name="$3"
root=$(pwd)
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
start=$(date +%s)
. "$root/tools/eqcheck/common.sh"

# Report one line and leave with its status
finish() {
  echo "$name: $1 in $(( $(date +%s) - start )) s (equivalence checker, $2)"
  [ "$1" = PROVED ]
  exit $?
}

# Work in the real folder, with every input one folder below: eqcheck refuses
# paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/mutant"

# Apply the mutation to a copy of the RTL
echo "$name: mutant copy from $(basename "$patch_file")"
cp -r "$root/rtl" "$work/mutant/"
(cd "$work/mutant" && patch -p1 -s < "$patch_file") || finish UNDECIDED "the patch does not apply"
cd "$work"

# Take the SS views of the regular flavour, the flops first
libs=""
for group in SEQ AO INVBUF OA SIMPLE; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*; do
    cp "$lib" in/
    libs="$libs in/$(basename "$lib")"
  done
done

# Write the unit as written as the reference
echo "$name: reference from rtl/reciprocal.sv"
gatesyn ref --top reciprocal $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --findings in/ref.findings -o in/ref.v "$root/rtl/reciprocal.sv" > reference.log 2>&1 \
  || finish UNDECIDED "gatesyn ref failed, see reference.log"

# Synthesize the mutated copy with every register kept
echo "$name: synthesizing the mutated copy"
{
  echo "set_thread_count ${NUM_CORES:-4}"
  for lib in $libs; do
    echo "read_liberty $lib"
  done
  echo "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL* SDF*}"
  echo "set_register_policy keep"
  echo "set_keep_registers"
  echo "read_rtl -top reciprocal mutant/rtl/reciprocal.sv"
  echo "link_design reciprocal"
  echo "synthesize -stages in/stages"
  echo "write_netlist in/mutant.v"
} > synth.tcl
gatesyn synth.tcl > synth.log 2>&1 || finish UNDECIDED "synthesis failed, see synth.log"

# Write the job: the mutated copy must act as the unit as written from every power-up,
# whatever value an x of the reference holds
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/mutant.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: reciprocal"
  echo "verilog_design2_top: reciprocal"
  eq_liberty_line
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk]"
  echo "hints: ['in/stages']"
  echo "threads: ${NUM_CORES:-4}"
  echo "budget_wall_s: 600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Prove; only exit 0 passes, and exit 1 is a difference
echo "$name: proving, log in $work/run.log"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Verdict:' run.log | sed "s/^.*Verdict: /$name: /" || true
case $status in
  0) finish PROVED "exit 0" ;;
  1) finish FAILED "exit 1" ;;
  *) finish UNDECIDED "exit $status" ;;
esac
