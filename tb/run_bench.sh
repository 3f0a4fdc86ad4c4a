#!/usr/bin/env bash
# Build the top-level testbench and run every case
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
lanes="${LANES:-2}"
build="${BENCH_BUILD:-build/bench/obj_lanes$lanes}"
period="${PERIOD_NS:-6.45}"
seeds=(${SEEDS:-})
kit=/opt/pdk/ihp-sg13g2/libs.ref

# The four-lane derivative has one run of its own, and every other run is made for two lanes
if [ "$lanes" = 2 ]; then
  runs=(${RUNS:-workload dense reset_core reset_map faults underflow ring codes credits abort wide overrun})
else
  runs=(${RUNS:-four})
fi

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
bench=(tb/pixel_if.sv tb/map_if.sv tb/ring_if.sv tb/dmr_tb_pkg.sv tb/dmr_tb.sv)

# Build another lane count from a copy of the build configuration
if [ "$lanes" != 2 ]; then
  mkdir -p "$build"
  sed "s/localparam int LANES = 2;/localparam int LANES = $lanes;/" rtl/common/dmr_config_pkg.sv > "$build/dmr_config_pkg.sv"
  grep -q "LANES = $lanes;" "$build/dmr_config_pkg.sv" || { echo "no LANES setting in rtl/common/dmr_config_pkg.sv"; exit 1; }
  rtl=$(echo "$rtl" | sed "s|^rtl/common/dmr_config_pkg.sv\$|$build/dmr_config_pkg.sv|")
fi

# Start every flip-flop and memory at random when seeds are given
start=()
if [ ${#seeds[@]} -ne 0 ]; then
  start=(--x-initial unique --x-assign unique)
fi

# Build once
echo "building the testbench for $lanes lanes in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${start[@]}" \
  --top-module dmr_tb -Itb -Mdir "$build" -o dmr_tb \
  "${models[@]}" $rtl "${bench[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run each case from the project's root; the simulator's own report lines start with "- "
status=0
for seed in "${seeds[@]:-}"; do
  for run in "${runs[@]}"; do
    log="$build/$run${seed:+_$seed}.log"
    random=()
    if [ -n "$seed" ]; then
      random=("+verilator+seed+$seed" "+verilator+rand+reset+2")
    fi
    began=$(date +%s.%N)
    "$build/dmr_tb" "${random[@]}" "+test=$run" "+period_ns=$period" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $began" | bc)
    result=$(grep -v '^- ' "$log" | tail -1)
    printf '%-12s %-8s %6.2f s  %s\n' "$run" "${seed:+seed $seed}" "$seconds" "$result"
    grep -h '^FIGURE\|^lead_lines' "$log" || true
    if [ "$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      status=1
    fi
  done
done
exit $status
