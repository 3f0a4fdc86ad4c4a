#!/usr/bin/env bash
# Run the testbench on a copy of the RTL with a planted fault, which must fail it
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$1"
work="${FAULT_BUILD:-$root/build/fault}/$(basename "$patch_file" .patch)_lanes${LANES:-2}"

# Copy the sources and plant the fault
echo "planting $patch_file in $work"
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$root/tb" "$work/"
mkdir -p "$work/tests"
ln -s "$root/tests/cases" "$work/tests/cases"
patch -s -d "$work" -p1 < "$root/$patch_file"

# Run the bench there and expect it to fail
if BENCH_BUILD="$work/obj" bash "$work/tb/run_bench.sh"; then
  echo "FAULT MISSED: $patch_file passes the bench"
  exit 1
fi
echo "FAULT CAUGHT: $patch_file fails the bench"
