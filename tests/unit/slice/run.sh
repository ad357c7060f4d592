#!/usr/bin/env bash
# Slice unit bench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/slice
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# generate cases from the reference model
python3 "$root/tests/unit/slice/gen_cases.py" --out "$out/cases" --seed "${SEED:-1}"
echo "bist" >> "$out/cases/list"

# build the bench
echo "run.sh: building the bench in $out/obj"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module tb_dce_slice -Mdir "$out/obj" -o tb_dce_slice \
  "$root"/rtl/slice/copy_unit.sv "$root"/rtl/slice/bank_xbar.sv "$root"/rtl/slice/fill_pack.sv \
  "$root"/rtl/slice/offset_queue.sv "$root"/rtl/slice/tile_ctrl.sv "$root"/rtl/slice/drain.sv \
  "$root"/rtl/slice/slice_mbist.sv "$root"/rtl/slice/dce_slice.sv \
  "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/sram_sp_256x64.sv "$root"/rtl/common/sram_rf_128x64.sv \
  "$root"/models/fakeram_256x64.v "$root"/models/fakeregfile_128x64.v "$cell_models" \
  "$root"/tests/unit/slice/tb_dce_slice.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"; exit 1; }

# run every case
failed=0
while read -r case_file; do
  name=$(basename "$case_file" .case)
  if "$out/obj/tb_dce_slice" +case="$case_file" +verilator+seed+"${SEED:-1}" +verilator+error+limit+100 > "$out/$name.log" 2>&1 &&
     grep -q "^tb: PASS" "$out/$name.log"; then
    echo "run.sh: pass $name"
  else
    echo "run.sh: FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done < "$out/cases/list"

if [ "$failed" -ne 0 ]; then
  echo "run.sh: $failed cases failed"
  exit 1
fi
echo "run.sh: all cases passed"
