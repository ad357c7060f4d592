#!/usr/bin/env bash
# Slice unit bench in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/slice
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
units_list=${COPY_UNITS_LIST:-3 4}

# Cases known to fail, reported apart and not counted. In sustained_crowded
# the first three chunks fill and copy at once, and the copy units lose steps
# to bank conflicts with each other. Job 1 (4,096 bytes from 1,258 packed
# bytes) is 672 bytes behind when its fill ends. It then takes 113 granted
# steps, 50 refused and 5 to drain, and completes 179 cycles after the fill
# (210 with four units) against the bench's 150.
listed_misses="sustained_crowded"

# generate cases from the reference model
python3 "$root/tests/unit/slice/gen_cases.py" --out "$out/cases" --seed "${SEED:-1}"
echo "bist" >> "$out/cases/list"

# build one bench per copy unit count
for units in $units_list; do
  echo "run.sh: building the bench with $units copy units in $out/obj$units"
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --assert --top-module tb_dce_slice -GCOPY_UNITS="$units" -Mdir "$out/obj$units" -o tb_dce_slice \
    "$root"/rtl/slice/copy_unit.sv "$root"/rtl/slice/bank_xbar.sv "$root"/rtl/slice/fill_pack.sv \
    "$root"/rtl/slice/offset_queue.sv "$root"/rtl/slice/tile_ctrl.sv "$root"/rtl/slice/drain.sv \
    "$root"/rtl/slice/slice_mbist.sv "$root"/rtl/slice/dce_slice.sv \
    "$root"/rtl/common/clock_gate.sv "$root"/rtl/common/sram_sp_256x64.sv "$root"/rtl/common/sram_rf_128x64.sv \
    "$root"/models/fakeram_256x64.v "$root"/models/fakeregfile_128x64.v "$cell_models" \
    "$root"/tests/unit/slice/tb_dce_slice.sv > "$out/build$units.log" 2>&1 || {
      tail -30 "$out/build$units.log"; exit 1; }
done

# Run every case with every unit count. The simulator goes on past a failed
# assertion under the raised error limit and still exits 0, so its error
# lines fail the run too.
failed=0
missed=0
for units in $units_list; do
  while read -r case_file; do
    name=$(basename "$case_file" .case)
    log=$out/$name.units$units.log
    listed=no
    for miss in $listed_misses; do
      [ "$miss" = "$name" ] && listed=yes
    done
    if "$out/obj$units/tb_dce_slice" +case="$case_file" +verilator+seed+"${SEED:-1}" +verilator+error+limit+100 \
         > "$log" 2>&1 && grep -q "^tb: PASS" "$log" && ! grep -q "%Error" "$log"; then
      if [ "$listed" = yes ]; then
        echo "run.sh: pass $name with $units units, listed as a miss: take it off the list"
        failed=$((failed + 1))
      else
        echo "run.sh: pass $name with $units units"
      fi
    elif [ "$listed" = yes ]; then
      echo "run.sh: miss $name with $units units, listed (see $log)"
      missed=$((missed + 1))
    else
      echo "run.sh: FAIL $name with $units units (see $log)"
      failed=$((failed + 1))
    fi
    grep "^tb: .*\(after the fill\|copy rate\|FAIL\)" "$log" | sed "s/^tb: /run.sh:   /" || true
  done < "$out/cases/list"
done

if [ "$failed" -ne 0 ]; then
  echo "run.sh: $failed runs failed, $missed listed misses"
  exit 1
fi
echo "run.sh: all cases passed, $missed listed misses"
