#!/usr/bin/env bash
# Integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

THREADS="${THREADS:-4}"
SIGNOFF=(signoff run -j "$THREADS")

step model-selftest make -s model-test
step unit-benches make -s unit
step slice-bench "${SIGNOFF[@]}" signoff/dce_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/dce_slice.ci
step top-bench "${SIGNOFF[@]}" signoff/dce_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/dce_top.ci
step slice-synth make -s synth-slice THREADS="$THREADS"
step slice-place make -s place-slice THREADS="$THREADS"
step slice-equiv make -s equiv-slice EQUIV_SLICE_NETLIST=build/dce_slice/place.v THREADS="$THREADS"
step slice-floorplan-check make -s check-floorplan-slice
step slice-early "${SIGNOFF[@]}" signoff/dce_slice.toml --early build/dce_slice/place.def --out build/signoff/dce_slice.early
step top-synth make -s synth-top THREADS="$THREADS"
step top-early "${SIGNOFF[@]}" signoff/dce_top.toml --early build/dce_top/synth/synth.v --out build/signoff/dce_top.early

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
