#!/usr/bin/env bash
# Reset testbench of the top, run in Verilator
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="${BUILD_DIR:-$root/build/ports}"
rtl="${RTL_DIR:-$root/rtl}"
mkdir -p "$build"

# design, memory models and the kit cells that tb/tb.mk lists
cell_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
files=()
for folder in common decoder slice top; do
  files+=($(ls "$rtl/$folder"/*_pkg.sv 2>/dev/null))
  for source in "$rtl/$folder"/*.sv; do
    case "$source" in
      *_pkg.sv) ;;
      *) files+=("$source") ;;
    esac
  done
done
files+=("$root"/models/*.v
        "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
        "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "=== reset_tb: FAIL (missing source $file)"
    exit 1
  fi
done

echo "=== build (RTL from $rtl)"
start=$(date +%s)
if ! verilator --binary --timing --assert -j 4 --threads 1 --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
    --top-module reset_tb --Mdir "$build/obj" -o reset_tb \
    "$here/reset_tb.sv" "${files[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "=== reset_tb: FAIL (build, see $build/build.log)"
  exit 1
fi
echo "=== build done in $(( $(date +%s) - start )) s"

# run from the root, so that the case path resolves
# Each seed gives the design another random start before the power-up phase.
cd "$root"
passed=0
failed=0
for seed in ${SEEDS:-1 2 3 4}; do
  log="$build/reset_tb.seed$seed.log"
  echo "=== run, seed $seed"
  start=$(date +%s)
  "$build/obj/reset_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
    +case=tests/cases/sustained.stream.hex > "$log" 2>&1
  status=$?
  grep -E "^(phase [0-9]+: |reset_tb|%Error|%Fatal|\[)" "$log"
  echo "=== run done in $(( $(date +%s) - start )) s, exit status $status, log $log"
  if [ $status -eq 0 ] && grep -q "^reset_tb: PASS$" "$log"; then
    passed=$((passed + 1))
    echo "=== seed $seed: pass"
  else
    failed=$((failed + 1))
    echo "=== seed $seed: FAIL"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
