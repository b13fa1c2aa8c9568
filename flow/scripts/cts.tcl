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

# TAPS
# Every buffer output of the clk tree is a candidate tap, with its arrival at both corners.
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
    set arrivals [dict create slow [clock_arrival $pin clk slow] fast [clock_arrival $pin clk fast]]
    lappend taps [list $pin [$output getNet] $arrivals {*}[$inst getLocation]]
    lappend pending [$output getNet]
  }
}

# A new clock buffer at x y, driving the given clock pins on a net of its own.
proc add_tap_buffer {name master x y iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $buffer
}

# Clock pins {y x iterm} in groups along y within the cluster diameter, each group as {x y iterms} with x y its
# centroid.
proc group_sinks {sinks} {
  set groups {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $groups] && [lindex $sink 0] - [lindex $groups end 0 0] <= [dbu $::clock_cluster_diameter]} {
      lset groups end [concat [lindex $groups end] [list $sink]]
    } else {
      lappend groups [list $sink]
    }
  }
  lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}] \
      [lmap sink $group { lindex $sink 2 }]
  }
}

# Each entry {buffer sink target x y} hangs on the tap nearest its buffer among those whose arrival plus the buffer's
# own delay meets the target at the corner within the tolerance. Wire and buffer delay are measured and the tap chosen
# again, three rounds.
proc hang_on_taps {entries corner tolerance} {
  set delays [lmap entry $entries { expr {25.0} }]
  for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach entry $entries delay $delays {
      lassign $entry buffer sink target buffer_x buffer_y
      set best ""
      foreach tap $::taps {
        lassign $tap pin net arrivals x y
        set arrival [dict get $arrivals $corner]
        if {$arrival eq ""} continue
        set miss [expr {abs($arrival + $delay - $target)}]
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        set cost [expr {$miss > $tolerance ? 1e12 * $miss + $distance : $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $pin $net $arrival]
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 2]
      lappend chosen [list [lindex $best 1] [lindex $best 3]]
    }
    estimate_parasitics -placement
    set delays {}
    foreach entry $entries tap $chosen {
      lassign $entry buffer sink target
      lassign $tap pin tap_arrival
      set arrival [clock_arrival $sink clk $corner]
      puts [format "round %d %s: target %.1f ps at %s, tap %s, clock %.1f ps at SS, %.1f ps at FF" $round $sink $target \
        $corner $pin [clock_arrival $sink clk slow] [clock_arrival $sink clk fast]]
      lappend delays [expr {$arrival - $tap_arrival}]
    }
  }
}

# MACRO CLOCK TAPS
# Every fakeram input needs about 50 ps of hold. Each macro gets a clock buffer of its own at its pin edge, since a
# fakeram clock pin loads 25 fF, and that buffer hangs on the ungated clk buffer whose output runs early enough for
# the macro to clock macro_clock_lead ahead of the registers that drive its inputs at FF.
set entries {}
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
  set buffer [add_tap_buffer macro_clock_$index $clock_buffer $x [$pin_box yMin] [list $iterm]]
  lappend entries [list $buffer [$inst getName]/clk $target $x [$pin_box yMin]]
  incr index
}
hang_on_taps $entries fast $macro_clock_tolerance

# SWATH CHANNEL TAPS
# The tree reaches the registers in the channels between facing swath buffer columns (the tile stream's port
# registers among them) only by a long wire from the lanes, which broke the clock-pin slew limit, and buffering that
# wire made them later than the port registers' mean. They hang instead on leaf buffers of their own in the channel,
# one for each group within the cluster diameter, driven from the tap that brings them to the mean arrival at SS.
# Clock gates stay where the tree put them, since their registers lie further down.
set channels [swath_channels]
set tree_nets [dict create [[[$block findBTerm clk] getNet] getName] 1]
foreach tap $taps {
  dict set tree_nets [[lindex $tap 1] getName] 1
}
set channel_sinks [lmap channel $channels { list }]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock_pin getNet] eq "NULL" ||
      ![dict exists $tree_nets [[$clock_pin getNet] getName]]} continue
  lassign [$inst getLocation] x y
  foreach channel $channels number [lsearch -all $channels *] {
    lassign $channel west east bottom top
    if {$x >= $west && $x < $east && $y >= $bottom && $y < $top} {
      lset channel_sinks $number [concat [lindex $channel_sinks $number] [list [list $y $x $clock_pin]]]
    }
  }
}
set target [mean_clock_arrival clk slow]
set entries {}
set index 0
foreach sinks $channel_sinks {
  foreach group [group_sinks $sinks] {
    lassign $group x y iterms
    set buffer [add_tap_buffer channel_clock_$index $clock_tap_buffer $x $y $iterms]
    set first [lindex $iterms 0]
    lappend entries [list $buffer [[$first getInst] getName]/CLK $target $x $y]
    puts "channel tap $index: [llength $iterms] registers"
    incr index
  }
}
hang_on_taps $entries slow $channel_clock_tolerance

# LONG LEAF WIRES
# Some leaf nets of the gated trees still reach registers over 60 um from their buffer (lane 1's entry column among
# them), which left their clock pins just over the slew limit at TT after routing. Registers beyond clock_leaf_reach
# get a leaf buffer of their own on the same net, one for each group within the cluster diameter, so that their
# gate still clocks them.
set far {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $clock_leaf_reach]} {
    dict lappend far [$net getName] [list $y $x $clock_pin]
  }
}
set index 0
dict for {name sinks} $far {
  foreach group [group_sinks $sinks] {
    lassign $group x y iterms
    set buffer [add_tap_buffer leaf_clock_$index $clock_tap_buffer $x $y $iterms]
    [$buffer findITerm A] connect [$block findNet $name]
    puts "leaf buffer $index on $name: [llength $iterms] registers"
    incr index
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
