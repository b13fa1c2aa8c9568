source flow/lib.tcl
source flow/backend_settings.tcl
source flow/scripts/eco_steps.tcl

open_routed_stage 10_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
annotate_routed_parasitics 10_detail_route {slow fast}
set masters [cell_masters]

# REPAIR ON EXTRACTED PARASITICS
# Slew and fanout are repaired where they arise, in placement and after global routing. This round only catches
# what extraction reads worse than the estimates.
global_route -start_incremental

# PORTS
set ::SIGNOFF_MODE func
source $sdc_file
buffer_bare_inputs
delay_early_port_registers
unset ::SIGNOFF_MODE
source $sdc_file
release_scan_enable

repair_electrical
repair_timing_both_views

# repair_timing leaves a few endpoints (RSZ-0064), scan inputs mostly.
buffer_hold_endpoints [hold_endpoints 20]

# LEGALISATION AND ROUTING
legalize_edits $masters
route_again 10_eco
