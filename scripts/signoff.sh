#!/bin/bash
cd "$(dirname "$0")/.."
step_logs=build/signoff-steps
source scripts/steps.sh

# BUILD
# Every stage to GDS and the hand-off views; a failed build leaves nothing to judge.
step build make finish views
if [ $failed -ne 0 ]; then
  summary signoff
  exit 1
fi

# SIGN-OFF
step signoff signoff run signoff/kohuhu_ref.toml -j 8

# OWN CHECKS
step scan_shift scripts/scan_shift.sh build/flow/6_final.v
step four_state_rtl scripts/four_state.sh
step four_state_netlist scripts/four_state.sh build/flow/6_final.v
step slices_routed make check-slices CHECK_STAGE=10_detail_route
step slices_eco make check-slices CHECK_STAGE=6_final
step pass_latency scripts/pass_latency.sh
step vt make check-vt CHECK_STAGE=6_final
step floorplan make check-floorplan CHECK_STAGE=6_final
step clocks make check-clocks CHECK_STAGE=6_final CHECK_SPEF=build/flow/11_finish.spef
step feed_points make check-feed-points
step views make check-views

summary signoff
