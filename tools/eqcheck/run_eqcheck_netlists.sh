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

. "$(dirname "$0")/common.sh"
golden=$(realpath "$1")
candidate=$(realpath "$2")
eq_enter "$3"
eq_libraries
cp "$golden" in/golden.v
cp "$candidate" in/candidate.v

{
  echo "input_paths: ['in/golden.v', 'in/candidate.v']"
  echo "verilog_design1_top: olney_pwg"
  echo "verilog_design2_top: olney_pwg"
  echo "mode: replace"
  eq_common_lines
} > job.yaml

eq_prove "$(basename "$candidate") against $(basename "$golden")"
