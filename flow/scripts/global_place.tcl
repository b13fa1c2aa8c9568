source flow/lib.tcl

open_stage 5_slices
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -timing_driven_net_reweight_overflow $timing_reweight_overflow

# VERSION FIELD
# Each bit's tie pair goes side by side, tie-high to the west, FIRM at the free spot nearest the bit's load in the
# read logic, which the placer put by the register file.
set block [ord::get_db_block]
spare_map rows bins
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pairs {}
foreach inst [$block getInsts] {
  if {[is_version_tie $inst] && [regexp {g_version\\\[(\d+)\\\]\.u_version_tie\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
    dict set pairs $bit $kind $inst
  }
}
if {[dict size $pairs] != 8} {
  error "[dict size $pairs] version tie pairs found, not 8"
}
foreach bit [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set target ""
  foreach inst [list $high $low] {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set bit_net [$iterm getNet]
        set box [[$iterm getInst] getBBox]
        set target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set spot [spare_spot rows bins $target $width $row_height]
  if {$target eq "" || $spot eq ""} {
    error "no place for version bit $bit's tie pair"
  }
  lassign $spot x y
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orientation [$row getOrient]
    }
  }
  foreach inst [list $high $low] {
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts [format "version bit %d: tie pair at (%.3f, %.3f), bit net %s" $bit [um [lindex $spot 0]] [um $y] \
    [$bit_net getName]]
}

# SCAN CHAINS
# The axil_clk registers form the last chain, so no chain changes clock. The clk registers are cut into strips from
# west to east, one a chain. A chain runs down the strip's west half and back up its east half, so that both of its
# ends are near the scan ports on the north edge.
set block [ord::get_db_block]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop || [is_spare $inst]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $clock {
    clk      { lappend core_flops [list $x $y $inst] }
    axil_clk { lappend register_flops [list $x $y $inst] }
    default  { error "[$inst getName] has no clock port behind it" }
  }
}

set chains {}
set core_flops [lsort -integer -index 0 $core_flops]
set strip_size [expr {int(ceil([llength $core_flops] / double($chain_count - 1)))}]
for {set first 0} {$first < [llength $core_flops]} {incr first $strip_size} {
  set strip [lrange $core_flops $first [expr {$first + $strip_size - 1}]]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $down $up] { lindex $entry 2 }]
}
set half [expr {[llength $register_flops] / 2}]
set register_flops [lsort -integer -index 0 $register_flops]
set down [lsort -integer -decreasing -index 1 [lrange $register_flops 0 [expr {$half - 1}]]]
set up [lsort -integer -index 1 [lrange $register_flops $half end]]
lappend chains [lmap entry [concat $down $up] { lindex $entry 2 }]

# A scan output is tied low in the RTL. Its tie cell and port buffer go once the chain's last QN drives it.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The chain's last QN reaches its scan output through a port buffer of its own, placed at the pin.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dangling $tied
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm [lindex $port_buffer 1]] connect $net
  [$buffer findITerm [lindex $port_buffer 2]] connect $port_net
  $scan_out connect $port_net
  set pin [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "scan chain $index: [llength $chain] flops"
  incr index
}

global_connect
estimate_parasitics -placement
report_stage_timing 6_global_place

save_stage 6_global_place

# FIXED CELLS
# The macros, taps, slice registers, spare cells and version ties, where they stand for good, as the start of
# sign-off's frozen placement check. The stage is saved first; only the DEF sees the other cells go, and no net or
# cell is dont_touch for that.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
write_def $build_dir/6_fixed.def
