source flow/lib.tcl
source flow/backend_settings.tcl

read_corner_views {slow fast}
read_db $build_dir/7_detail_place.odb
set_layer_parasitics
source $sdc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SPARE FLOPS OFF THE CLOCK
# The tree builder cannot connect a dont_touch flop (ODB-0370), so the spare flops leave clk until their leaf nets
# are built.
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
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

# Clock pins {y x iterm} in groups of at most size within squares of the given side, each group as {x y iterms}
# with x y its centroid. A square with more pins is split along y.
proc grid_groups {sinks side size} {
  set squares {}
  foreach sink $sinks {
    lassign $sink y x
    dict lappend squares [list [expr {$x / [dbu $side]}] [expr {$y / [dbu $side]}]] $sink
  }
  set groups {}
  foreach square [lsort -dictionary [dict keys $squares]] {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $squares $square]]]
    set count [expr {int(ceil([llength $members] / double($size)))}]
    set share [expr {int(ceil([llength $members] / double($count)))}]
    for {set first 0} {$first < [llength $members]} {incr first $share} {
      set group [lrange $members $first [expr {$first + $share - 1}]]
      lappend groups [list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}] \
        [lmap sink $group { lindex $sink 2 }]]
    }
  }
  return $groups
}

# Leaf buffers for the given clock pins, one a group, returned as their input pins.
proc build_leaves {name net iterms} {
  set sinks [lmap iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    list $y $x $iterm
  }]
  set leaves {}
  foreach group [grid_groups $sinks $::clock_leaf_side $::clock_leaf_size] {
    lassign $group x y pins
    lappend leaves [[add_tap_buffer ${name}_leaf_[llength $leaves] $::clock_leaf_buffer $x $y $pins] findITerm A]
  }
  return $leaves
}

# The tree below one gate or stand-in: leaf buffers for its clock pins, and a driver buffer at x y on net. Leaves
# beyond the driver's reach are shared among branch buffers at the centroids of their groups, and a branch beyond
# the reach is fed through repeaters spaced along the way.
proc build_gate_tree {name net iterms x y} {
  set leaves [build_leaves $name $net $iterms]
  set driver [add_tap_buffer ${name}_driver $::clock_gate_driver $x $y {}]
  [$driver findITerm A] connect $net
  set driver_net [[$driver findITerm Y] getNet]
  set reach [dbu $::clock_driver_reach]
  set farthest 0
  set far {}
  set near {}
  foreach leaf $leaves {
    lassign [[$leaf getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $reach} {
      lappend far [list $leaf_y $leaf_x $leaf]
    } elseif {$::clock_driver_leaves} {
      lappend near [list [expr {atan2($leaf_y - $y, $leaf_x - $x)}] $leaf]
    } else {
      $leaf connect $driver_net
    }
  }
  # With clock_driver_leaves set, more near leaves than that are shared, by direction from the gate, among drivers
  # side by side on the gate's net, so that each driver's net spans a sector with fewer loads and the leaves keep
  # their level.
  set count [expr {[llength $near] ? int(ceil([llength $near] / double($::clock_driver_leaves))) : 0}]
  set share [expr {$count ? int(ceil([llength $near] / double($count))) : 0}]
  set near [lsort -real -index 0 $near]
  for {set part 0} {$part < $count} {incr part} {
    set part_net $driver_net
    if {$part > 0} {
      set extra [add_tap_buffer ${name}_driver_$part $::clock_gate_driver $x $y {}]
      [$extra findITerm A] connect $net
      set part_net [[$extra findITerm Y] getNet]
    }
    foreach entry [lrange $near [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
      [lindex $entry 1] connect $part_net
    }
  }

  set branches 0
  set repeaters 0
  foreach group [grid_groups $far $::clock_branch_side $::clock_branch_size] {
    lassign $group branch_x branch_y pins
    incr repeaters [feed_branch ${name}_branch_$branches $driver_net $x $y $branch_x $branch_y $pins]
    incr branches
  }
  return [list [llength $leaves] $branches $repeaters [um $farthest]]
}

# Where a branch for the given pins goes when fed from x y: from their centroid branch_x branch_y toward x y, as far
# as its reach still takes its farthest pin, and the buffers on the way, the branch included. Returns {x y buffers}.
proc branch_plan {x y branch_x branch_y pins} {
  set reach [dbu $::clock_driver_reach]
  set radius 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] pin_x pin_y
    set radius [expr {max($radius, abs($pin_x - $branch_x) + abs($pin_y - $branch_y))}]
  }
  set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
  if {$distance > 0} {
    set share [expr {min(1.0, max(0, $reach - $radius) / double($distance))}]
    set branch_x [expr {round($branch_x + ($x - $branch_x) * $share)}]
    set branch_y [expr {round($branch_y + ($y - $branch_y) * $share)}]
  }
  set steps [expr {int(ceil((abs($branch_x - $x) + abs($branch_y - $y)) / double($reach)))}]
  list $branch_x $branch_y [expr {max(1, $steps)}]
}

# A branch buffer for the given pins, placed by branch_plan and fed from net at x y through repeaters spaced evenly
# where the branch lies beyond the driver reach. Returns the repeater count.
proc feed_branch {name net x y branch_x branch_y pins} {
  lassign [branch_plan $x $y $branch_x $branch_y $pins] branch_x branch_y steps
  set branch [add_tap_buffer $name $::clock_branch_buffer $branch_x $branch_y $pins]
  for {set step 1} {$step < $steps} {incr step} {
    set repeater [add_tap_buffer ${name}_repeater_$step $::clock_branch_buffer \
      [expr {$x + ($branch_x - $x) * $step / $steps}] [expr {$y + ($branch_y - $y) * $step / $steps}] {}]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  [$branch findITerm A] connect $net
  return [expr {$steps - 1}]
}

# A clock buffer at the core's edge next to a pin, to be legalised.
proc place_at_pin {buffer bterm} {
  set block [ord::get_db_block]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# MACRO CLOCK GATES
# The clock gate in front of each macro stands at the macro's clock pin with a clock buffer after it, since an ICGx2
# took 96 ps and a 161 ps edge to drive the 25 fF pin on its own.
set macro_gates {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
    }
  }
  lappend macro_gates $gate
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax] ?
    [$macro_box xMin] - [dbu [expr {$macro_halo + 1}]] : [$macro_box xMax] + [dbu [expr {$macro_halo + 1}]]}]
  $gate setLocation $x [$pin_box yMin]
  $gate setPlacementStatus PLACED
  set buffer [add_tap_buffer macro_clock_[llength $macro_gates] $clock_buffer $x [$pin_box yMin] [list $iterm]]
  [$buffer findITerm A] connect $net
}

# CLOCK PORT BUFFERS
# The port's own driver is a BUFx2, which took 69 ps and a 128 ps edge to carry clk over its trunk. A clock buffer
# at each clock pin drives the trunk instead, and its output net is the root of the tree. The pin buffers are
# legalised at once and then held, since the tree builder moved them to the middle of their trees.
foreach port {clk axil_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set root [odb::dbNet_create $block ${port}_root]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] ${port}_root_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  place_at_pin $buffer $bterm
}

# The macros clock well ahead of the registers, so their gates take a tree of their own from the clk pin.
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_macro_buffer]
place_at_pin $buffer [$block findBTerm clk]
set branch [odb::dbNet_create $block clk_macro]
$branch setSigType CLOCK
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$buffer findITerm Y] connect $branch
foreach gate $macro_gates {
  set input [$gate findITerm CLK]
  $input disconnect
  $input connect $branch
}
detailed_placement
foreach name {clk_root_buffer axil_clk_root_buffer clk_macro_buffer} {
  [$block findInst $name] setPlacementStatus FIRM
}

# GATED TREES
# The tree builder gives each clock gate an H-tree of its own, two to four buffers deep by its register count, and
# then delays every shallower branch to the deepest. Each gate here drives one driver buffer beside it, and the
# driver the leaf buffers of its register groups, so that a gated register lies two buffers below its gate.
# Registers on the clock ports themselves get the same levels behind buffers that stand in for gates, one for the
# registers of each square of the stand-in side, since one driver at the centroid of all of them gave its branches
# 73 ps edges at TT.
# A gate stays where placement put it, near its enable logic: moved to its leaves, it missed setup at its enable by
# up to 9 ps at the tree stage and made clk 10 ps later. In release 1.2 the driver beside a large gate gave its
# leaves up to 130 um away edges of 218 ps at TT, so the leaves beyond the driver's reach get a level of branch
# buffers amid them. Drivers at the leaves' centroids, fed by the gate, made clk 34 ps later at SS: an ICGx2 cannot
# carry those wires.
set gate_index 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  lassign [build_gate_tree gate_clock_$gate_index $net $iterms {*}[$inst getLocation]] leaves branches repeaters \
    farthest
  puts [format "%s: %d registers, %d leaves, %d branches, %d repeaters, farthest leaf %.1f um" [$inst getName] \
    [llength $iterms] $leaves $branches $repeaters $farthest]
  incr gate_index
}
foreach port {clk axil_clk} {
  set net [$block findNet ${port}_root]
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL" &&
        ![is_spare $inst]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $y $x $iterm]
    }
  }
  set region_index 0
  foreach region [grid_groups $sinks $clock_stand_in_side [llength $sinks]] {
    lassign $region x y iterms
    set name ${port}_ungated_$region_index
    set stand_in [add_tap_buffer ${name}_gate $clock_gate_stand_in $x $y {}]
    [$stand_in findITerm A] connect $net
    lassign [build_gate_tree $name [[$stand_in findITerm Y] getNet] $iterms $x $y] leaves branches repeaters farthest
    puts [format "%s: %d ungated registers, %d leaves, %d branches, %d repeaters, farthest leaf %.1f um" $name \
      [llength $iterms] $leaves $branches $repeaters $farthest]
    incr region_index
  }
}
puts "gated trees: $gate_index gates"

# Clock arrival at a pin of the tree at one corner, in ps.
proc clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  expr {[dict get $arrivals $clock $corner] * 1e12}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The buffers of a clock port's tree, root first, down to its gates and other sinks and past none whose name matches
# a pattern of skip. The macro tree is left out.
proc clock_tree_buffers {port {skip {}}} {
  set buffers {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          $name eq "clk_macro_buffer" || [matches_any $name $skip]} continue
      lappend buffers $inst
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  return $buffers
}

# TREES
clock_tree_synthesis -clk_nets {clk_root axil_clk_root clk_macro} \
  -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# FAR SINKS OF THE TREES
# The tree builder's last buffers reach gates and stand-ins up to 140 um away, with edges up to 158 ps at TT. Sinks
# beyond the driver reach get a branch buffer for each group, fed through repeaters where the group lies beyond the
# reach too. Fed from the last buffer, the repeaters and branch made a lane gate's registers 76 ps later than the
# mean in run R8, past the port registers' limit. So each group's branch is fed from the tree's buffer that brings
# the group's registers to the mean arrival of the clock's registers at SS, counting clock_repeater_delay for each
# buffer on the way, within channel_clock_tolerance, and the nearest such buffer. The delays are then measured, and
# a group whose miss is over the tolerance is fed again from the buffer that the measured delays choose.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [dbu $clock_driver_reach]
set tree_taps {}
foreach port {clk axil_clk} {
  foreach inst [clock_tree_buffers $port *_gate_buffer] {
    set output [$inst getFirstOutput]
    set arrival [clock_arrival [$inst getName]/[[$output getMTerm] getName] $port slow]
    if {$arrival ne ""} {
      dict lappend tree_taps $port [list $inst [$output getNet] $arrival {*}[$inst getLocation]]
    }
  }
}

# Mean delay at SS from a sink of the tree builder to the clock pins of the registers below it.
proc subtree_delay {iterm clock} {
  set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set start [clock_arrival $sink $clock slow]
  set delays {}
  set pending [list [[$iterm getInst] getFirstOutput]]
  while {[llength $pending]} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [[$load getMTerm] getName] in {A CLK}} {
        lappend pending [$inst getFirstOutput]
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        set arrival [clock_arrival [$inst getName]/CLK $clock slow]
        if {$arrival ne ""} {
          lappend delays [expr {$arrival - $start}]
        }
      }
    }
  }
  expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.0}
}

set far_groups {}
dict for {port taps} $tree_taps {
  set mean [mean_clock_arrival $port slow]
  foreach tap $taps {
    lassign $tap inst net arrival x y
    if {!$clock_far_sink_branches || ![string match clkbuf_* [$inst getName]]} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $reach} {
        lappend far [list $sink_y $sink_x $iterm]
      }
    }
    foreach group [grid_groups $far $clock_branch_side $clock_branch_size] {
      set pins [lindex $group 2]
      set subtree [expr {[tcl::mathop::+ {*}[lmap pin $pins { subtree_delay $pin $port }]] / [llength $pins]}]
      lappend far_groups [list $port [expr {$mean - $subtree}] {*}$group]
    }
  }
}

# The tree buffer that brings a group to its target with the given delay for each buffer on the way:
# {inst net x y arrival steps}.
proc far_group_tap {port target branch_x branch_y pins delay} {
  set best ""
  foreach tap [dict get $::tree_taps $port] {
    lassign $tap inst net arrival x y
    lassign [branch_plan $x $y $branch_x $branch_y $pins] plan_x plan_y steps
    set miss [expr {abs($arrival + $steps * $delay - $target)}]
    set distance [expr {abs($plan_x - $x) + abs($plan_y - $y)}]
    set cost [expr {$miss > $::channel_clock_tolerance ? 1e12 * $miss + $distance : $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $net $x $y $arrival $steps]
    }
  }
  lrange $best 1 end
}

proc remove_branch {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${name}_buffer [$inst getName]] || [string match ${name}_repeater_*_buffer [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

set far_index 0
set far_branches {}
foreach group $far_groups {
  lassign $group port target branch_x branch_y pins
  set delay $clock_repeater_delay
  for {set round 0} {$round < 2} {incr round} {
    lassign [far_group_tap $port $target $branch_x $branch_y $pins $delay] inst net x y arrival steps
    if {$round} {
      remove_branch clock_reach_$far_index
    }
    feed_branch clock_reach_$far_index $net $x $y $branch_x $branch_y $pins
    estimate_parasitics -placement
    set sink [[[lindex $pins 0] getInst] getName]/[[[lindex $pins 0] getMTerm] getName]
    set reached [clock_arrival $sink $port slow]
    puts [format "clock_reach_%d round %d: %s at %.1f ps, %d buffers, target %.1f ps at SS, %s at %.1f ps" \
      $far_index $round [$inst getName] $arrival $steps $target $sink $reached]
    if {abs($reached - $target) <= $channel_clock_tolerance} break
    set delay [expr {($reached - $arrival) / double($steps)}]
  }
  incr far_index
}
puts "tree sinks beyond the reach: $far_index branches"
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS
# Every buffer output of the clk tree is a candidate tap, with its arrival at both corners.
set taps {}
foreach inst [clock_tree_buffers clk] {
  set output [$inst getFirstOutput]
  set pin [$inst getName]/[[$output getMTerm] getName]
  set arrivals [dict create slow [clock_arrival $pin clk slow] fast [clock_arrival $pin clk fast]]
  lappend taps [list $pin [$output getNet] $arrivals {*}[$inst getLocation]]
}

# Each entry {driver sink target x y} hangs on the tap nearest its driver buffer among those whose arrival plus the
# driver's own delay meets the target at the corner within the tolerance, taps within the driver reach first. Wire
# and driver delay are measured and the tap chosen again, three rounds. The choice can swing between rounds, so the
# round with the smallest worst miss is kept. A tap beyond the reach measured a long wire's delay that no near tap
# has, and sent the compact outline's channel taps 71 ps off in trial K21.
proc hang_on_taps {entries corner tolerance} {
  set delays [lmap entry $entries { expr {25.0} }]
  set best_round {}
  for {set round 0} {$round < 3} {incr round} {
    set chosen {}
    foreach entry $entries delay $delays {
      lassign $entry driver sink target driver_x driver_y
      set best ""
      foreach tap $::taps {
        lassign $tap pin net arrivals x y
        set arrival [dict get $arrivals $corner]
        if {$arrival eq ""} continue
        set miss [expr {abs($arrival + $delay - $target)}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set cost [expr {($distance > [dbu $::clock_driver_reach] ? 1e18 : 0) +
          ($miss > $tolerance ? 1e12 * $miss : 0) + $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $pin $net $arrival]
        }
      }
      connect_clock_input $driver [lindex $best 2]
      lappend chosen [lrange $best 1 end]
    }
    estimate_parasitics -placement
    set delays {}
    set worst 0.0
    foreach entry $entries tap $chosen {
      lassign $entry driver sink target
      lassign $tap pin net tap_arrival
      set arrival [clock_arrival $sink clk $corner]
      puts [format "round %d %s: target %.1f ps at %s, tap %s, clock %.1f ps at SS, %.1f ps at FF" $round $sink $target \
        $corner $pin [clock_arrival $sink clk slow] [clock_arrival $sink clk fast]]
      lappend delays [expr {$arrival - $tap_arrival}]
      set worst [expr {max($worst, abs($arrival - $target))}]
    }
    puts [format "round %d: worst miss %.1f ps" $round $worst]
    if {![llength $best_round] || $worst < [lindex $best_round 0]} {
      set best_round [list $worst $round $chosen]
    }
  }
  lassign $best_round worst round chosen
  foreach entry $entries tap $chosen {
    connect_clock_input [lindex $entry 0] [lindex $tap 1]
  }
  estimate_parasitics -placement
  puts [format "kept round %d: worst miss %.1f ps" $round $worst]
}

proc connect_clock_input {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# MACRO CLOCK BRANCH
# Every fakeram input needs about 50 ps of hold. Delay buffers at the root of the macro tree bring the macro with the
# earliest target to macro_clock_lead ahead of the registers that drive its inputs at FF.
set targets {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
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
  lappend targets [list [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers] - $macro_clock_lead}] \
    [$inst getName]/clk]
}
lassign [lindex [lsort -real -index 0 $targets] 0] target sink
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set root [$block findInst clk_macro_buffer]
set index 0
while {[clock_arrival $sink clk fast] < $target - $macro_clock_tolerance && $index < 10} {
  set net [[$root findITerm Y] getNet]
  set delayed [odb::dbNet_create $block macro_clock_delay_$index]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  set delay [odb::dbInst_create $block $delay_master macro_clock_delay_${index}_buffer]
  $delay setLocation {*}[$root getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  set root $delay
  estimate_parasitics -placement
  incr index
}
foreach entry $targets {
  lassign $entry target sink
  puts [format "macro %s: target %.1f ps at FF, clock %.1f ps at FF, %.1f ps at SS" $sink $target \
    [clock_arrival $sink clk fast] [clock_arrival $sink clk slow]]
}
puts "macro tree: $index delay buffers"

# SWATH CHANNEL TAPS
# The ungated registers in the channels between facing swath buffer columns (the tile stream's port registers among
# them) must meet the port registers' mean. They hang on leaf buffers of their own in the channel, one for each group
# within the cluster diameter, driven from the tap that brings them to the mean arrival at SS.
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

# REGISTER CLOCK BALANCE
# axil_clk has a far smaller tree than clk. Delay buffers at its root bring the mean arrival of its registers on
# paths with clk to that of the clk registers on those paths at SS, less clock_balance_lead, so that the crossings
# lose neither setup nor hold once routed.
set crossing {clk {} axil_clk {}}
foreach pin [get_pins -hier */CLK] {
  set inst [$pin instance]
  if {![string match SDF* [get_property $inst ref_name]] || [clock_arrival [get_full_name $pin] axil_clk slow] eq ""} {
    continue
  }
  set others [get_fanin -to [get_pins -of_objects $inst -filter "direction == input"] -startpoints_only -only_cells \
    -flat -trace_arcs enabled]
  lappend others {*}[get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only \
    -only_cells -flat -trace_arcs enabled]
  foreach other $others {
    set other_pin [get_full_name $other]/CLK
    if {[sta::find_pin $other_pin] ne "NULL" && [clock_arrival $other_pin clk slow] ne ""} {
      dict lappend crossing clk $other_pin
      dict lappend crossing axil_clk [get_full_name $pin]
    }
  }
}
proc crossing_lag {crossing} {
  set means {}
  foreach clock {clk axil_clk} {
    set pins [lsort -unique [dict get $crossing $clock]]
    lappend means [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin $clock slow }]] / [llength $pins]}]
  }
  expr {[lindex $means 0] - [lindex $means 1] - $::clock_balance_lead}
}
set port [$block findBTerm axil_clk]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
set port_y [[$block getCoreArea] yMin]
set lag [crossing_lag $crossing]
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
  set step [expr {$lag - [crossing_lag $crossing]}]
  set lag [expr {$lag - $step}]
  if {$lag < $step / 2} break
}
puts [format "axil_clk crossing registers %.1f ps ahead of clk's at SS, less the lead" [expr {-$lag}]]
puts "axil_clk: $index delay buffers"
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "mean arrival at %s: clk %.1f ps, axil_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axil_clk $corner]]
}

# SPARE FLOPS
# A spare flop's clock pin hangs on the nearest leaf net of clk, gated or not, so that an ECO can use the flop
# without new clock wiring; moving it to another leaf net is a metal change as well. On the ungated leaves alone, 96
# spare flops gave those leaves 157 ps edges. Tied off instead, the flop would stand unclocked, which sign-off's
# constraint check rejects. The spare is let go of dont_touch for the connection only.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {([string match *_leaf_*_buffer [$inst getName]] || [string match channel_clock_*_buffer [$inst getName]]) &&
      [clock_source [[$inst getFirstOutput] getNet]] eq "clk"} {
    lappend leaf_buffers $inst
  }
}
set spare_flops 0
set spare_wire 0
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $buffer]
    }
  }
  $inst setDoNotTouch 0
  [$inst findITerm CLK] connect [[[lindex $nearest 1] getFirstOutput] getNet]
  $inst setDoNotTouch 1
  incr spare_flops
  incr spare_wire [lindex $nearest 0]
}
puts [format "spare flops: %d on the nearest of %d clk leaf nets, %.1f um from the leaf buffer on average" \
  $spare_flops [llength $leaf_buffers] [um [expr {$spare_wire / max(1, $spare_flops)}]]]

# TIMING REPAIR
# The SDC read again now takes its port budgets from the built tree.
source $sdc_file
estimate_parasitics -placement
repair_timing_both_views

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_backend_stage 8_cts

save_stage 8_cts
