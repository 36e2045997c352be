#!/bin/sh
# Proofs of the five surviving mutants
# usage: run_all.sh BUILD_DIR TIMEOUT_S
set -u

build="$1"
limit="$2"
cases=tests/cases/mutants
mkdir -p "$build"
failed=0

# Run one survivor's proofs, each within the limit, keep the log and report its last line
prove() {
  name="$1"
  parts="$2"
  shift 2
  log="$build/$name.out"
  echo "survivor proofs: $name, log in $log"
  timeout $((parts * limit + 60)) "$@" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^survivor [0-9]+: (PROVED|FAILED|UNDECIDED)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="survivor ${name#survivor_}: UNDECIDED, no verdict line (exit $status)"
  fi
  echo "$verdict" >> "$build/summary.txt"
  if [ $status -ne 0 ] || ! echo "$verdict" | grep -q ': PROVED'; then
    failed=$((failed + 1))
  fi
}

rm -f "$build/summary.txt"

# Survivor 7: the reciprocal by eqcheck
prove survivor_07 1 sh tools/eqcheck/survivors/prove_reciprocal.sh "$cases/survivor_07.patch" \
  "$build/survivor_07" "survivor 7"

# Survivors 12, 14, 22 and 30: miters under the interface's assumptions, by k-induction
# Survivor 14 has two proofs, the warp_mul4 miter and the proof of its readers.
for number in 12 14 22 30; do
  parts=1
  [ "$number" = 14 ] && parts=2
  prove "survivor_$number" "$parts" python3 "$cases/prove_survivor.py" "$number" --build "$build" --timeout "$limit"
done

cat "$build/summary.txt"
echo "survivor proofs: $((5 - failed)) of 5 proved"
[ $failed -eq 0 ]
