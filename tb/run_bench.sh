#!/usr/bin/env bash
# usage: tb/run_bench.sh [TEST ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${BENCH_RTL:-$root/rtl}
build=${BENCH_BUILD:-$root/build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.0

# runs of the top's bench, then of the partition's own bench
runs=(
  "sos_tb +test=workload"
  "sos_tb +test=windows"
  "sos_tb +test=config"
  "sos_tb +test=zero_tie"
  "sos_tb +test=reuse"
  "sos_tb +test=backpressure +seed=7"
  "sos_tb +test=core_reset"
  "sos_tb +test=core_reset_ack"
  "sos_tb +test=reg_reset"
  "sos_tb +test=regs"
  "sos_tb +test=mask_load"
  "sos_tb +test=mask_cases"
  "sos_part_tb +seed=1"
  "sos_part_tb +seed=2 +test_mode=1"
)

# build
mkdir -p "$build"
for bench in sos_tb sos_part_tb; do
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tb/models/sg13g2_slgcp_1.v" \
    "$rtl"/*.sv \
    "$root/tb/$bench.sv" > "$build/$bench.build.log" 2>&1
  if [ ! -x "$build/$bench/$bench" ]; then
    tail -20 "$build/$bench.build.log"
    echo "bench build failed, see $build/$bench.build.log"
    exit 1
  fi
done

# runs, in two states and, where make gives the simulator, in four
cd "$root"
failed=0
passed=0
total_start=$(date +%s.%N)
states="two"
if [ -n "${FOUR_STATE_SIM:-}" ]; then
  states="two four"
fi
for state in $states; do
  for entry in "${runs[@]}"; do
    bench=${entry%% *}
    run=${entry#* }
    name=$(echo "$run" | sed 's/+//g; s/ /,/g')
    test=$(echo "$run" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
    test=${test:-$bench}
    if [ $# -gt 0 ] && [[ ! " $* " =~ " $test " ]]; then
      continue
    fi
    log=$build/$bench.$name.$state.log
    start=$(date +%s.%N)
    if [ "$state" = "two" ]; then
      # shellcheck disable=SC2086
      "$build/$bench/$bench" $run +period_ns=$period_ns > "$log" 2>&1
    else
      # shellcheck disable=SC2086
      $FOUR_STATE_SIM --top "$bench" --out "$build/four_state" -DFUNCTIONAL \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$root/tb/models/sg13g2_slgcp_1.v" "$rtl"/*.sv "$root/tb/$bench.sv" \
        $run +period_ns=$period_ns > "$log" 2>&1
    fi
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # a run passes when its last line is BENCH PASS, after the simulator's own report lines
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      printf '%-44s pass %6.1f s  %s\n' "$bench $name, $state states" "$seconds" "$(grep -h '^FIGURE' "$log")"
    else
      failed=$((failed + 1))
      printf '%-44s FAIL %6.1f s\n' "$bench $name, $state states" "$seconds"
      grep -m 5 "BENCH FAIL\|Error\|error" "$log" | sed 's/^/    /'
    fi
  done
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
