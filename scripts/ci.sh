#!/bin/bash
cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh

step model make -C model check
step function signoff run signoff/kohuhu_ref.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step pass_latency scripts/pass_latency.sh
step four_state scripts/four_state.sh
step flow make ci-flow
step floorplan make check-floorplan CHECK_STAGE=6_global_place
step slices make check-slices CHECK_STAGE=6_global_place
step early signoff run signoff/kohuhu_ref.toml --early build/flow/6_global_place.odb --out build/signoff/ci-early

summary ci
