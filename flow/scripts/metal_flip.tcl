source flow/lib.tcl
source flow/backend_settings.tcl

# METAL-ONLY TRIAL
# A trial on a copy of the final database, not a release. Version bit FLIP_BIT (0, ID[8], by default) moves to the
# other tie cell of its pair: the bit's net leaves one tie cell's output for the other's, and that cell's unused net
# takes the first one's place. Both nets lose their wires and are routed again; no cell is added, moved or resized.
# The copy, its DEF and GDS go to metal_flip/ in the build folder, where sign-off's frozen, routing and drc checks
# judge it against the final database.
set bit [expr {[info exists ::env(FLIP_BIT)] ? $::env(FLIP_BIT) : 0}]
set out $build_dir/metal_flip
file delete -force $out
file mkdir $out

read_db $build_dir/6_final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set prefix "u_register_file.g_version\\\[$bit\\\].u_version_tie"
set high [$block findInst $prefix.u_tie_high]
set low [$block findInst $prefix.u_tie_low]
set bit_net [$block findNet "u_register_file.version\\\[$bit\\\]"]
if {$high eq "NULL" || $low eq "NULL" || $bit_net eq "NULL"} {
  error "version bit $bit: tie pair or bit net not found"
}
set high_output [$high findITerm [lindex $tie_high 1]]
set low_output [$low findITerm [lindex $tie_low 1]]
if {[$high_output getNet] eq $bit_net} {
  set from $high_output
  set to $low_output
} else {
  set from $low_output
  set to $high_output
}
set free_net [$to getNet]
puts "version bit $bit: [$bit_net getName] moves from [[$from getInst] getName] to [[$to getInst] getName]"

global_route -start_incremental
foreach object [list $high $low $bit_net $free_net] {
  $object setDoNotTouch 0
}
$from disconnect
$to disconnect
$to connect $bit_net
$from connect $free_net
foreach object [list $high $low $bit_net $free_net] {
  $object setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
foreach net [list $bit_net $free_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "metal flip: [drt::detailed_route_num_drvs] routing violations"

write_db $out/6_final.odb
write_def $out/6_final.def
write_gds $out/6_final.def $out/6_final.gds
