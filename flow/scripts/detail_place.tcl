source flow/lib.tcl

open_stage 6_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_electrical

# SETUP REPAIR
# Setup is repaired with scan_en at 0, as sign-off times the functional mode. Scan flops are dont_use, so a slice
# register far from its loads gets a buffer rather than a wider flop.
set ::SIGNOFF_MODE func
source $sdc_file
repair_timing -setup
unset ::SIGNOFF_MODE
release_scan_enable

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing 7_detail_place

# PICTURE
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/7_detail_place.png

save_stage 7_detail_place
