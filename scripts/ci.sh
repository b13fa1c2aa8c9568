#!/bin/bash
cd "$(dirname "$0")/.."
step_logs=build/ci
source scripts/steps.sh

step model make -C model check
step function signoff run signoff/kohuhu_ref.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step pass_latency scripts/pass_latency.sh
step four_state scripts/four_state.sh
step flow make ci-flow
step layout make check-layout LAYOUT_STAGES=6_global_place
step floorplan make check-floorplan CHECK_STAGE=6_global_place
step slices make check-slices CHECK_STAGE=6_global_place
step spares make check-spares CHECK_STAGE=6_global_place
step early signoff run signoff/kohuhu_ref.toml --early build/flow/6_global_place.odb --out build/signoff/ci-early

# COMPACT DERIVATIVE
step flow_compact make ci-flow VARIANT=compact
step layout_compact make check-layout VARIANT=compact LAYOUT_STAGES=6_global_place
step floorplan_compact make check-floorplan VARIANT=compact CHECK_STAGE=6_global_place
step slices_compact make check-slices VARIANT=compact CHECK_STAGE=6_global_place
step spares_compact make check-spares VARIANT=compact CHECK_STAGE=6_global_place
step early_compact signoff run signoff/kohuhu_ref-compact.toml --early build/compact/6_global_place.odb \
  --out build/signoff/ci-early-compact

summary ci
