#!/usr/bin/env bash
# Peak window check
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
build="${PEAK_BUILD:-$root/build/peak}"
period="${PEAK_PERIOD:-1.176}"
case_dir="${PEAK_CASE_DIR:-tests/cases}"
cd "$root"

# the design's files come from the testbench's make include
if [ -z "${PEAK_RTL:-}" ]; then
  echo "peak check: FAIL, PEAK_RTL is empty (run it through make peak-check)"
  exit 1
fi
read -r -a rtl <<< "$PEAK_RTL"
for file in "${rtl[@]}" tb/dce_tb.sv "$here/peak_probe.sv" "$case_dir/peak.stream.hex" "$case_dir/peak.expect.hex"; do
  if [ ! -f "$file" ]; then
    echo "peak check: FAIL, missing $file"
    exit 1
  fi
done

# build when a source is newer than the binary
binary="$build/obj/dce_tb"
mkdir -p "$build"
if [ ! -x "$binary" ] || [ -n "$(find tb/dce_tb.sv "$here/peak_probe.sv" "${rtl[@]}" -newer "$binary" 2>/dev/null)" ]; then
  echo "peak check: build, log in $build/build.log"
  if ! verilator --binary --timing -j 4 --threads 1 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --timescale 1ns/1ps --top-module dce_tb -Mdir "$build/obj" -o dce_tb \
      tb/dce_tb.sv "$here/peak_probe.sv" "${rtl[@]}" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "peak check: FAIL, build"
    exit 1
  fi
fi

# run the peak run with the probes
echo "peak check: run, log in $build/peak.log"
timeout 120 "$binary" +test=peak +period_ns="$period" +case_dir="$case_dir" > "$build/peak.log" 2>&1
status=$?
grep -E "^(peak:|FIGURE|BENCH)" "$build/peak.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$build/peak.log"; then
  echo "peak check: FAIL, the peak run did not pass (exit $status)"
  exit 1
fi

# check the window
python3 "$here/check_window.py" "$build/peak.log" "$@"
