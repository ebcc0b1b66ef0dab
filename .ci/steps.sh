#!/bin/bash
# CI steps in four lanes that run side by side: function checks of each
# level (model, benches, mutants) and the flow of each level (the partition
# through placement with its checks, early sign-off of both).
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass $((SECONDS - start))" > "build/ci/$name.result"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "fail $((SECONDS - start))" > "build/ci/$name.result"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
}

# The slowest chains run side by side: the partition's flow lane takes about
# 15 minutes and each level's function checks 10 to 13 on a quiet machine.
function_lane() {
  step model_tests make test-model
  step generated_files make check-generated
  step unit_decoder make unit-decoder
  step power_up_rrg_channel make power-up-ch
  step signoff_rrg_channel make function-ch
}

top_function_lane() {
  step unit_spine make unit-spine
  step power_up_dessie_rrg make power-up-top
  step signoff_dessie_rrg make function-top
}

flow_lane() {
  step flow_rrg_channel make ci-flow
}

top_flow_lane() {
  step early_dessie_rrg make early-top
}

pids=()
for lane in function_lane top_function_lane flow_lane top_flow_lane; do
  $lane &
  pids+=($!)
done
wait "${pids[@]}"

passed=$(grep -l '^pass' build/ci/*.result | wc -l)
failed=$(grep -l '^fail' build/ci/*.result | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
