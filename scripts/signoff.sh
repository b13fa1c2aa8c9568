#!/bin/bash
cd "$(dirname "$0")/.."

# VARIANT
# Empty signs off the released block in build/flow, a name signs off that derivative in build/NAME.
variant=${VARIANT:-}
build=build/${variant:-flow}
config=signoff/kohuhu_ref${variant:+-$variant}.toml
step_logs=build/signoff-steps${variant:+-$variant}
source scripts/steps.sh

# BUILD
# Every stage to GDS and the hand-off views; a failed build leaves nothing to judge.
step build make finish views VARIANT=$variant
if [ $failed -ne 0 ]; then
  summary signoff
  exit 1
fi

# SIGN-OFF
step signoff signoff run $config -j 8

# OWN CHECKS
# Each outline's simulations work in its own build folder, so that both can run from one checkout at once.
step scan_shift env BUILD_DIR=$build/checks/scan_shift scripts/scan_shift.sh $build/6_final.v
step four_state_rtl env BUILD_DIR=$build/checks/four_state_rtl scripts/four_state.sh
step four_state_netlist env BUILD_DIR=$build/checks/four_state_netlist scripts/four_state.sh $build/6_final.v
step slices_routed make check-slices VARIANT=$variant CHECK_STAGE=10_detail_route
step slices_eco make check-slices VARIANT=$variant CHECK_STAGE=10_eco
step slices_hold make check-slices VARIANT=$variant CHECK_STAGE=10_hold
step slices_final make check-slices VARIANT=$variant CHECK_STAGE=6_final
step spares make check-spares VARIANT=$variant CHECK_STAGE=6_final
step pass_latency env BUILD_DIR=$build/checks/pass_latency scripts/pass_latency.sh
step vt make check-vt VARIANT=$variant CHECK_STAGE=6_final
step floorplan make check-floorplan VARIANT=$variant CHECK_STAGE=6_final
step constraints make check-constraints VARIANT=$variant CHECK_STAGE=6_final CHECK_MODES="func scan_shift"
step clocks make check-clocks VARIANT=$variant CHECK_STAGE=6_final CHECK_SPEF=$build/11_finish.spef
step feed_points make check-feed-points VARIANT=$variant
step views make check-views VARIANT=$variant
step input_hold make check-input-hold VARIANT=$variant
step layout make check-layout VARIANT=$variant
step power scripts/power_report.tcl build/signoff/kohuhu_ref${variant:+-$variant}

summary signoff
