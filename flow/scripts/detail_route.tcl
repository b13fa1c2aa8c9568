source flow/lib.tcl
source flow/backend_settings.tcl

open_routed_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/10_detail_route.drc.rpt -save_guide_updates -verbose 1
puts "10_detail_route: [drt::detailed_route_num_drvs] routing violations"
check_antennas -report_file $build_dir/10_detail_route.antenna.rpt

# Extraction drops the router's patches, so the database is written first.
save_stage 10_detail_route

# EXTRACTED TIMING
annotate_routed_parasitics 10_detail_route {slow fast}
report_backend_stage 10_detail_route
