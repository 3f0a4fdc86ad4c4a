#!/usr/bin/env bash
# Scan shift simulation of the placed netlists of both levels
set -euo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
out="$build/scan_shift"
plane_netlist="${SCAN_PLANE_NETLIST:-$build/dmr_plane/3_place.v}"
top_netlist="${SCAN_TOP_NETLIST:-$build/dmr_top/3_place.v}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
mkdir -p "$out"

# Take the chain lengths from the floorplan checks of both levels
# A partition changed after placement names its own count of the chains.
plane_chains="${SCAN_PLANE_CHAINS:-$build/dmr_plane/floorplan_check.log}"
lengths=()
for chain in $(grep -h '^check: chain' "$plane_chains" | sed 's/check: chain \([0-9]*\), \([0-9]*\) flops.*/\1:\2/'); do
  index=${chain%%:*}
  count=${chain##*:}
  for plane in 0 1 2 3; do
    lengths+=("+length$((4 * plane + index))=$count")
  done
done
for chain in $(grep -h '^check: chain' "$build/dmr_top/floorplan_check.log" | sed 's/check: chain \([0-9]*\), \([0-9]*\) flops.*/\1:\2/'); do
  lengths+=("+length${chain%%:*}=${chain##*:}")
done
echo "scan: ${#lengths[@]} chain lengths from the layout"

# List the kit's models, the two netlists and the bench
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$plane_netlist"
  echo "$top_netlist"
  echo "tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

echo "scan: simulating the netlists"
poppy sim -f "$out/files.f" -nospecify --top scan_shift_tb --seed 1 "${lengths[@]}" > "$out/run.log" 2>&1 || true
grep '^scan:' "$out/run.log" || true
if grep -q '^SCAN PASS$' "$out/run.log"; then
  echo "scan: pass"
else
  tail -5 "$out/run.log"
  echo "scan: FAIL"
  exit 1
fi
