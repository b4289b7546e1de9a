#!/usr/bin/env bash
# usage: tb/run_bench.sh [TEST ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period_ns=8.5

runs=(
  "+test=workload"
  "+test=offcentre"
  "+test=deep"
  "+test=config"
  "+test=zero_tie"
  "+test=reuse"
  "+test=backpressure +seed=7"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=regs"
)

# build
mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
  --top-module sos_tb -Mdir "$build/obj" -o sos_tb \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$root"/rtl/*.sv \
  "$root/tb/sos_tb.sv" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/sos_tb" ]; then
  tail -20 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
fi

# runs
cd "$root"
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  test=$(echo "$run" | sed 's/.*+test=\([a-z_]*\).*/\1/')
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $test " ]]; then
    continue
  fi
  log=$build/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sos_tb" $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # a run passes when its last line is BENCH PASS, after the simulator's own report lines
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s\n' "$name" "$seconds"
    grep -m 5 "BENCH FAIL\|Error\|error" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
