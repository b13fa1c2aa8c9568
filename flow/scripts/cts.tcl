source flow/lib.tcl
source flow/backend_settings.tcl

read_corner_views {slow fast}
read_db $build_dir/7_detail_place.odb
set_layer_parasitics
source $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK PINS OFF
# The tree builder would give the nine macros a tree of their own. Their clock pins leave the clock net here and
# join the register tree once it is built.
set macro_clock_pins {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins $iterm
  $iterm disconnect
}

# TREES
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin of the tree at one corner, in ps.
proc clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  expr {[dict get $arrivals $clock $corner] * 1e12}
}

# MACRO CLOCK TAPS
# Every fakeram input needs about 50 ps of hold. Each macro gets a clock buffer of its own at its pin edge, since a
# fakeram clock pin loads 25 fF, and that buffer hangs on the ungated clk buffer whose output runs early enough for
# the macro to clock macro_clock_lead ahead of the registers that drive its inputs at FF. Wire and buffer delay are
# measured and the tap chosen again, three rounds.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    set pin [$inst getName]/[[$output getMTerm] getName]
    lappend taps [list $pin [$output getNet] [clock_arrival $pin clk fast] {*}[$inst getLocation]]
    lappend pending [$output getNet]
  }
}

set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL"} {
      lappend inputs [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set clock_pin [sta::get_full_name [$pin instance]]/CLK
    if {[sta::find_pin $clock_pin] eq "NULL"} continue
    set arrival [clock_arrival $clock_pin clk fast]
    if {$arrival ne ""} {
      lappend drivers $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $macro_clock_lead}]

  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ?
    [$macro_box xMin] - [dbu [expr {$macro_halo + 1}]] : [$macro_box xMax] + [dbu [expr {$macro_halo + 1}]]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_buffer_$index]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $inst $buffer $target $x [$pin_box yMin] 25.0]
  incr index
}

for {set round 0} {$round < 3} {incr round} {
  set placed {}
  foreach entry $macro_buffers {
    lassign $entry inst buffer target macro_x macro_y delay
    set best ""
    foreach tap $taps {
      lassign $tap pin net arrival x y
      if {$arrival eq ""} continue
      set miss [expr {abs($arrival + $delay - $target)}]
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      set cost [expr {$miss > $macro_clock_tolerance ? 1e12 * $miss + $distance : $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $pin $net $arrival]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 2]
    lappend placed [list $inst $buffer $target $macro_x $macro_y [lindex $best 1] [lindex $best 3]]
  }
  estimate_parasitics -placement
  set macro_buffers {}
  foreach entry $placed {
    lassign $entry inst buffer target macro_x macro_y tap tap_arrival
    set pin [$inst getName]/clk
    set arrival [clock_arrival $pin clk fast]
    puts [format "round %d %s: target %.1f ps, tap %s, clock at FF %.1f ps, at SS %.1f ps" $round [$inst getName] \
      $target $tap $arrival [clock_arrival $pin clk slow]]
    lappend macro_buffers [list $inst $buffer $target $macro_x $macro_y [expr {$arrival - $tap_arrival}]]
  }
}

# REGISTER CLOCK BALANCE
# axil_clk has a far smaller tree than clk. Delay buffers at its root bring its mean arrival up to clk's at SS, so
# the crossings lose neither setup nor hold.
set port [$block findBTerm axil_clk]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y [[$block getCoreArea] yMin]
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
set index 0
while {$lag > $clock_balance_tolerance} {
  set net [$port getNet]
  set tree [odb::dbNet_create $block axil_clk_delay_$index]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block $delay_master axil_clk_delay_buffer_$index]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  incr index

  estimate_parasitics -placement
  set step [expr {$lag - ([mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow])}]
  set lag [expr {$lag - $step}]
  if {$lag < $step / 2} break
}
puts "axil_clk: $index delay buffers"
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "mean arrival at %s: clk %.1f ps, axil_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axil_clk $corner]]
}

# TIMING REPAIR
# The SDC read again now takes its port budgets from the built tree.
source $sdc_file
estimate_parasitics -placement
repair_timing_both_views

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_backend_stage 8_cts

save_stage 8_cts
