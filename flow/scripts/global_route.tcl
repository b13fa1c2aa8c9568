source flow/lib.tcl
source flow/backend_settings.tcl

open_routed_stage 8_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL ROUTE
# Routing stops with an error on any overflow.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/9_global_route.congestion.rpt -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so the check must come out empty.
check_antennas -report_file $build_dir/9_global_route.antenna.rpt

# TIMING REPAIR
# Repairs move cells, so the routes of their nets are redone incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing_both_views
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/9_global_route.incremental.rpt

estimate_parasitics -global_routing
report_backend_stage 9_global_route

save_stage 9_global_route
