#!/usr/bin/env bash
# Tool presence check
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool found"
  else
    echo "tools: $tool is missing"
    missing=1
  fi
done
exit $missing
