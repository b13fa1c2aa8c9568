#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
missed=()

# Each step runs to the end, its log kept, and the run fails if any step fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

step model make -C model check
step function signoff run signoff/kohuhu_ref.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step pass_latency scripts/pass_latency.sh
step four_state scripts/four_state.sh
step flow make ci-flow
step floorplan make check-floorplan CHECK_STAGE=6_global_place
step slices make check-slices CHECK_STAGE=6_global_place
step early signoff run signoff/kohuhu_ref.toml --early build/flow/6_global_place.odb --out build/signoff/ci-early

if [ $failed -ne 0 ]; then
  echo "failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
