#!/usr/bin/env bash
# Measure the contention at the lanes' bank ports in every run of the testbench
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="${PORTS_BUILD:-build/bench/ports}"
period="${PERIOD_NS:-6.45}"
runs=(${RUNS:-workload dense reset_core reset_map faults underflow ring codes credits abort wide overrun})
kit=/opt/pdk/ihp-sg13g2/libs.ref

# Collect the sources
rtl=$(find rtl -name '*.sv' | sort)
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
bench=(tb/pixel_if.sv tb/map_if.sv tb/ring_if.sv tb/dmr_tb_pkg.sv tb/dmr_tb.sv tb/ports/port_tb.sv)

# Build the bench inside the monitor
echo "building the port monitor bench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module port_tb -Itb -Mdir "$build" -o port_tb \
  "${models[@]}" $rtl "${bench[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run each case and keep its contention line
status=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  "$build/port_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1 || true
  result=$(grep -h '^BENCH' "$log" | tail -1)
  contention=$(grep -h '^contention:' "$log" | tail -1)
  printf '%-12s %-12s %s\n' "$run" "${result:-no result}" "${contention:-no contention line}"
  if [ "$result" != "BENCH PASS" ] || [ -z "$contention" ]; then
    status=1
  fi
done
exit $status
