source flow/lib.tcl
source flow/backend_settings.tcl

open_routed_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
route_stage 10_detail_route
