source flow/lib.tcl
source flow/backend_settings.tcl
source flow/scripts/eco_steps.tcl

# HOLD ROUND ON THE ROUTED DATABASE
# The ECO stage routes every net again, which moves hold at FF by a few ps either way: in release 1.2's first
# builds, endpoints repaired to the 10 ps margin came out at +7.5 ps. This round reads the routed parasitics, takes
# each endpoint under the margin in either of sign-off's modes at FF, and routes only the nets that its buffers
# touch, so that every other net keeps its wiring and parasitics.
open_routed_stage 10_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
set masters [cell_masters]
global_route -start_incremental

# The worst slack of each endpoint over both modes, then the buffers in the functional view, where setup binds.
set worst {}
foreach mode {scan_shift func} {
  release_scan_enable
  set ::SIGNOFF_MODE $mode
  source $sdc_file
  foreach endpoint [hold_endpoints 1000 -scenes fast] {
    lassign $endpoint name slack
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}
puts "[dict size $worst] endpoints under the hold margin at FF"
buffer_hold_endpoints [lsort -real -index 1 [lmap {name slack} $worst { list $name $slack }]]
unset ::SIGNOFF_MODE
source $sdc_file
release_scan_enable

legalize_edits $masters
route_edits 10_hold $masters
