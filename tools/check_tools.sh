#!/usr/bin/env bash
# Installed tool check
set -u
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
