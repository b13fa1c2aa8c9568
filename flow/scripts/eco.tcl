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
unset_case_analysis [get_ports scan_en]

repair_electrical
repair_timing_both_views

# repair_timing leaves a few endpoints (RSZ-0064), scan inputs mostly. Each gets buffers on its own pin, one for
# every 10 ps that it misses the margin by, unless its setup slack could not take them.
# Path objects do not outlive another timing query or an edit, so the endpoints are read first.
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 20 -slack_max $hold_margin] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach endpoint $endpoints {
  lassign $endpoint name slack
  set setup_slack [get_property [get_pins $name] slack_max]
  set count [expr {int(ceil((-$slack + $hold_margin) / 10.0))}]
  puts [format "%s: hold %.1f ps, setup %.1f ps, %d buffers" $name $slack $setup_slack $count]
  if {$setup_slack < 20 * $count} continue
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins $name] -buffer_cell $hold_buffer -buffer_name hold_pin_buffer \
      -net_name hold_pin_net
  }
}

# LEGALISATION AND ROUTING
legalize_edits $masters
route_again 10_eco
