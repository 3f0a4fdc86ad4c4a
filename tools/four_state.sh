#!/usr/bin/env bash
# Four-state reset check in the simulator
set -euo pipefail
cd "$(dirname "$0")/.."

build="${1:-build/four_state}"
rtl="${FOUR_STATE_RTL:-rtl}"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
mkdir -p "$build"

# List the kit's models, the RTL and the check's bench
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  find "$rtl" -name '*.sv' | sort
  echo "${FOUR_STATE_BENCH:-tests/four_state/dmr_reset_tb.sv}"
} > "$build/files.f"

echo "four-state: simulating in four states"
poppy sim -f "$build/files.f" --top dmr_reset_tb --seed 1 > "$build/run.log" 2>&1 || true
grep '^four-state:' "$build/run.log" || true
if grep -q '^FOUR-STATE PASS$' "$build/run.log" && ! grep -q '^ERROR' "$build/run.log"; then
  echo "four-state: pass"
else
  tail -20 "$build/run.log"
  echo "four-state: FAIL"
  exit 1
fi
