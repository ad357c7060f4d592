#!/usr/bin/env bash
# Unit testbenches of the top level, run in Verilator
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/top/unit}"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$build"

# bench name and the sources it needs
declare -A sources=(
  [tb_core_reset]="top/core_reset_ctrl.sv"
  [tb_ahb_regs]="common/revision_ties.sv top/ahb_regs.sv top/core_reset_ctrl.sv top/write_engine.sv"
  [tb_stream_in]="top/stream_in.sv"
  [tb_write_engine]="top/core_reset_ctrl.sv top/write_engine.sv"
  [tb_jtag_tap]="top/jtag_tap.sv"
)

# kit cells of the reset bypass and the revision ties
cell_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cell_models=("$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v" "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
             "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

passed=0
failed=0
for bench in ${BENCHES:-tb_core_reset tb_ahb_regs tb_stream_in tb_write_engine tb_jtag_tap}; do
  files=("$rtl/common/reset_bypass.sv" "$rtl/common/reset_sync.sv" "$rtl/common/sync_bit.sv" "${cell_models[@]}")
  for source in ${sources[$bench]}; do
    files+=("$rtl/$source")
  done
  echo "=== $bench: build"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      "${files[@]}" "$here/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "=== $bench: FAIL (build, see $build/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi
  echo "=== $bench: run"
  "$build/$bench/$bench" +verilator+seed+1 > "$build/$bench.log" 2>&1
  status=$?
  grep -E "^(tb_|FAIL|%Error|\[)" "$build/$bench.log" | head -40
  if [ $status -eq 0 ] && grep -q "^$bench: PASS" "$build/$bench.log"; then
    passed=$((passed + 1))
    echo "=== $bench: pass"
  else
    failed=$((failed + 1))
    echo "=== $bench: FAIL"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
