#!/usr/bin/env bash
# Decoder unit bench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/decoder
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Cases that fail and stay in as misses. Both exceed the bench's allowance of
# 100 cycles per chunk over the symbol count, because the next chunk's table
# is not ready when the current chunk stops. In model_full two consecutive
# tables need 560 to 620 slots of the 512 in the ring, so the fill waits for
# the running chunk to stop. Its chunk 1 takes 1,136 cycles: 90 waiting for
# the table, 15 swapping it in, 10 to the first symbol, 951 symbols, 67 loop
# stalls (55 on a full record queue) and 3 to lane_last. In case_peak_short0,
# from the earlier peak case, a
# build of about 320 cycles outlasts a decode of about 140. Its chunk 2 takes
# 340 cycles: 184 waiting for the table, 15 swap, 10, 128 symbols and 3.
listed_misses="model_full case_peak_short0"

# generate cases, own and from the reference model
python3 "$root/tests/unit/decoder/gen_cases.py" --out "$out/cases" --seed "${SEED:-1}"
python3 "$root/tests/unit/decoder/model_cases.py" --out "$out/model_cases" --seed "${SEED:-1}"

# build the bench
echo "run.sh: building the bench in $out/obj"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --assert --top-module tb_huff_decoder -Mdir "$out/obj" -o tb_huff_decoder \
  "$root"/rtl/decoder/huff_fifo.sv "$root"/rtl/decoder/huff_stream.sv \
  "$root"/rtl/decoder/huff_table_build.sv "$root"/rtl/decoder/huff_packer.sv \
  "$root"/rtl/decoder/huff_decoder.sv \
  "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/sram_rf_64x64.sv \
  "$root"/models/fakeregfile_64x64.v "$cell_models" \
  "$root"/tests/unit/decoder/tb_huff_decoder.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"; exit 1; }

# run every case
failed=0
missed=0
while read -r case_file; do
  name=$(basename "$case_file" .case)
  listed=no
  for miss in $listed_misses; do
    [ "$miss" = "$name" ] && listed=yes
  done
  if "$out/obj/tb_huff_decoder" +case="$case_file" +verilator+seed+"${SEED:-1}" +verilator+error+limit+100 > "$out/$name.log" 2>&1; then
    if [ "$listed" = yes ]; then
      echo "run.sh: pass $name, listed as a miss: take it off the list"
      failed=$((failed + 1))
    else
      echo "run.sh: pass $name"
    fi
  elif [ "$listed" = yes ]; then
    echo "run.sh: miss $name, listed (see $out/$name.log)"
    grep -m 2 "Assertion failed" "$out/$name.log" | sed "s/^.*Assertion failed in [^:]*: /run.sh:   /" || true
    missed=$((missed + 1))
  else
    echo "run.sh: FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done < <(cat "$out/cases/list" "$out/model_cases/list")

if [ "$failed" -ne 0 ]; then
  echo "run.sh: $failed cases failed, $missed listed misses"
  exit 1
fi
echo "run.sh: all cases passed, $missed listed misses"
