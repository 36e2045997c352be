#!/bin/sh
# Fail a stage whose log shows a constraint that matched nothing or was dropped
log="$1"
if [ ! -s "$log" ]; then
  echo "check_log: no log $log" >&2
  exit 1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|is dropped|matches nothing)' "$log" >&2; then
  echo "check_log: $log names objects that do not exist" >&2
  exit 1
fi
if grep -E '^\[ERROR ' "$log" >&2; then
  echo "check_log: $log has errors" >&2
  exit 1
fi
echo "check_log: $log clean"
