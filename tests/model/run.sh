#!/bin/sh
# Nominal model numeric check
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/arith/model_check"
seed="${1:-1}"
fault="${2:-0}"

echo "building the model check in $work"
mkdir -p "$work"
verilator --binary -Wno-fatal -Wno-WIDTH -j 2 -Mdir "$work" -o check \
  --top-module nominal_model_check \
  "$root/model/fixed_pkg.sv" \
  "$root/model/nominal_model_pkg.sv" \
  "$root/tests/model/nominal_model_check.sv" > "$work/build.log" 2>&1 || {
  echo "MODEL CHECK FAIL: build failed, see $work/build.log"
  exit 1
}

echo "running with seed $seed, fault $fault"
"$work/check" "+seed=$seed" "+fault=$fault" | tee "$work/run.log"
tail -n 20 "$work/run.log" | grep -q "^MODEL CHECK PASS$" || {
  echo "MODEL CHECK FAIL: no pass line"
  exit 1
}
