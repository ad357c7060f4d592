#!/usr/bin/env bash
# Four-state simulation of the top RTL
#
# Runs the top-level bench under an unknown-value monitor, in the four-state
# simulator that XPROP_SIM names (see tools/sim.mk), from an all-X start.
# Every control output must be known in every sampled cycle once its reset
# has acted. Exits 1 on any unknown, failed bench run or missing verdict.
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

sim="${XPROP_SIM:?XPROP_SIM must give the command line of the four-state simulator, see tools/sim.mk}"
rtl="${XPROP_RTL:-rtl}"
build="${XPROP_BUILD:-build/xprop}"
runs="${XPROP_RUNS:-sustained peak limits errors matches600 backpressure core_reset fabric_reset bist regs fill_queues reclaim}"
period="${XPROP_PERIOD:-1.176}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p "$build"

# list the sources: packages first, then the RTL, models, bench and monitor
files="$build/files.f"
{
  ls "$rtl"/common/*.sv "$rtl"/decoder/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv | sort | grep '_pkg\.sv$'
  ls "$rtl"/common/*.sv "$rtl"/decoder/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv | sort | grep -v '_pkg\.sv$'
  ls models/*.v
  echo "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  echo "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  echo "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo tb/dce_tb.sv
  echo tests/xprop/xprop_tb.sv
} > "$files" || { echo "xprop-sim: FAIL: cannot list the sources of $rtl"; exit 1; }
echo "xprop-sim: RTL from $rtl, $(wc -l < "$files") files, runs: $runs"

# run each bench run and read its verdicts
passed=0
failed=0
for run in $runs; do
  log="$build/$run.log"
  echo "$sim -f $files --top xprop_tb +test=$run +period_ns=$period" > "$log.cmd"
  start=$(date +%s)
  $sim -f "$files" --top xprop_tb +test="$run" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -m 1 '^XPROP \(PASS\|FAIL\)' "$log" || echo "XPROP FAIL: no verdict")
  before=$(grep -m 1 'unknown before the cold reset' "$log" | sed 's/^XPROP: //')
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [[ "$verdict" == "XPROP PASS"* ]]; then
    passed=$((passed + 1))
    printf 'xprop-sim: %-13s PASS %4d s  %s; %s\n' "$run" "$seconds" "${verdict#XPROP PASS: }" "$before"
  else
    failed=$((failed + 1))
    printf 'xprop-sim: %-13s FAIL %4d s  exit %d; %s\n' "$run" "$seconds" "$status" "$verdict"
    grep -m 10 '^XPROP: .* unknown at\|BENCH FAIL\|rror' "$log" | sed 's/^/xprop-sim:   /'
  fi
done
echo "xprop-sim: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
