#!/usr/bin/env bash
# Slice port testbench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/slice_tb
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=${PERIOD_NS:-1.176}

# take the runs from the sign-off entry, so that both run the same set
mapfile -t runs < <(python3 -c '
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for bench in config.get("extra_bench", []):
    if bench["top"] == "slice_tb":
        print("\n".join(bench["plusargs"]))
' "$root/signoff/dce_slice.toml")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "run.sh: no slice_tb runs in signoff/dce_slice.toml"
  exit 1
fi

# build
mkdir -p "$out"
echo "run.sh: building the bench in $out/obj"
cd "$root"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module slice_tb -Mdir "$out/obj" -o slice_tb \
  rtl/common/clock_gate.sv rtl/common/sram_rf_128x64.sv rtl/common/sram_sp_256x64.sv rtl/slice/*.sv \
  models/fakeram_256x64.v models/fakeregfile_128x64.v "$cell_models" \
  tests/slice/slice_tb.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# run from the project root, as the sign-off does
failed=0
number=0
for run in "${runs[@]}"; do
  number=$((number + 1))
  log=$out/run$number.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$out/obj/slice_tb" $run +period_ns="$period" > "$log" 2>&1 || true
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "run.sh: pass $run ($((tenths / 10)).$((tenths % 10)) s)"
  else
    echo "run.sh: FAIL $run: $(grep -m 1 'BENCH FAIL' "$log" || echo "$last") (see $log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: $failed of $number runs failed"
  exit 1
fi
echo "run.sh: all $number runs passed"
