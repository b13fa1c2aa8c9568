source flow/lib.tcl
source flow/backend_settings.tcl

open_routed_stage 10_detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# REPAIR ON EXTRACTED PARASITICS
# Only new and resized cells move: every placed cell is locked around the legalisation. The nets that the repair
# touched are routed again from incremental guides, and the rest keep their wires.
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "before the ECO: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup $hold]

if {$setup < $setup_margin || $hold < 0} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }

  global_route -start_incremental
  repair_timing_both_views
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental

  detailed_route -output_drc $build_dir/10_eco.drc.rpt -save_guide_updates -verbose 1
  puts "10_eco: [drt::detailed_route_num_drvs] routing violations"
}

save_stage 10_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_backend_stage 10_eco
