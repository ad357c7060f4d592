#!/usr/bin/env bash
# Integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# cores of each sign-off run, in fourteenths of the budget
# The benches' mutants and the slice's early timing are the longest steps. Each early run
# times six scenes one core each, and the top's is shorter. Synthesis, placement and the
# proof take four threads each for a few minutes at the start, on top of this budget.
CI_CORES="${CI_CORES:-14}"
share() {
  local cores=$((CI_CORES * $1 / 14))
  echo $((cores > 0 ? cores : 1))
}
top_bench_cores=$(share 5)
slice_bench_cores=$(share 4)
slice_early_cores=$(share 3)
top_early_cores=$(share 2)
echo "ci: $CI_CORES cores, top bench -j $top_bench_cores, slice bench -j $slice_bench_cores," \
  "slice early -j $slice_early_cores, top early -j $top_early_cores, logs in $LOGS"

STEPS=(model-selftest unit-benches reset-bench spare-check-cases added-cells-cases slice-bench top-bench slice-synth slice-place slice-equiv
  slice-floorplan-check slice-early top-synth top-early)
BENCH_CHECKS=lock,design,bench,coverage,mutants

# run one step into its own log and note the result
# CI_FAIL names steps whose command is replaced by false, to see a failure counted.
step() {
  local name="$1"
  shift
  if [[ " ${CI_FAIL:-} " == *" $name "* ]]; then
    set -- false
  fi
  local log="$LOGS/$name.log"
  local start=$SECONDS
  echo "=== $name: start"
  echo "\$ $*" > "$log"
  if "$@" >> "$log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$LOGS/$name.result"
    echo "=== $name: pass ($((SECONDS - start)) s)"
    return 0
  fi
  echo "FAIL $((SECONDS - start))" > "$LOGS/$name.result"
  echo "=== $name: FAIL ($((SECONDS - start)) s)"
  return 1
}

# fail the steps that need one that failed
# A step that cannot run counts as failed.
not_run() {
  local cause="$1"
  shift
  for name in "$@"; do
    echo "not run: $cause failed" > "$LOGS/$name.log"
    echo "FAIL 0" > "$LOGS/$name.result"
    echo "=== $name: FAIL (not run, $cause failed)"
  done
}

model_and_units() {
  step model-selftest make -s model-test
  step unit-benches make -s unit
  step reset-bench make -s reset-bench
  step spare-check-cases make -s check-spares-selftest
  step added-cells-cases make -s added-cells-test
}

slice_flow() {
  step slice-synth make -s synth-slice \
    || { not_run slice-synth slice-place slice-equiv slice-floorplan-check slice-early; return; }
  step slice-place make -s place-slice \
    || { not_run slice-place slice-equiv slice-floorplan-check slice-early; return; }
  step slice-equiv make -s equiv-slice EQUIV_SLICE_NETLIST=build/dce_slice/place.v
  step slice-floorplan-check make -s check-floorplan-slice
  step slice-early signoff run -j "$slice_early_cores" signoff/dce_slice.toml \
    --early build/dce_slice/place.def --out build/signoff/dce_slice.early
}

# The top is synthesized with the slice as a black box, so it needs nothing of the slice's flow.
top_flow() {
  step top-synth make -s synth-top || { not_run top-synth top-early; return; }
  step top-early signoff run -j "$top_early_cores" signoff/dce_top.toml \
    --early build/dce_top/synth/synth.v --out build/signoff/dce_top.early
}

# start the chains side by side
start=$SECONDS
model_and_units &
step slice-bench signoff run -j "$slice_bench_cores" signoff/dce_slice.toml --only "$BENCH_CHECKS" \
  --out build/signoff/dce_slice.ci &
step top-bench signoff run -j "$top_bench_cores" signoff/dce_top.toml --only "$BENCH_CHECKS" \
  --out build/signoff/dce_top.ci &
slice_flow &
top_flow &
wait
echo "ci: every step ended after $((SECONDS - start)) s"

# print the logs in order
for name in "${STEPS[@]}"; do
  echo
  echo "=== $name: log"
  cat "$LOGS/$name.log" 2>/dev/null || echo "no log"
done

# count the results
echo
passed=0
failed=0
failures=()
for name in "${STEPS[@]}"; do
  read -r verdict seconds 2>/dev/null < "$LOGS/$name.result" || { verdict=FAIL; seconds=-; }
  printf '%-22s %-4s %6s s\n' "$name" "$verdict" "$seconds"
  if [[ "$verdict" == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
