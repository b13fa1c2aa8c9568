# ECO STEPS
# The instances and their masters before an edit, for legalize_edits.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# Only new and resized cells move: every other placed cell is locked around the legalisation.
proc legalize_edits {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [$inst getMaster]} {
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
}

# The router does not repair a routed database in place: it routes every guide again over the old wires, which
# left about a million violations. Every signal wire goes, and all nets are routed again from their guides.
proc route_again {name} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/$name.congestion.rpt
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_stage $name
}

# Only the nets of added or resized cells lose their wires, and the router routes them again beside the wiring that
# stays, so that the other nets keep their parasitics.
proc route_edits {name masters} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/$name.congestion.rpt
  set count 0
  foreach net [concat [edited_nets $masters] [access_nets $name]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "$name: $count nets routed again"
  route_stage $name
}

proc edited_nets {masters} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# HOLD ENDPOINTS
# The endpoints under the hold margin, worst first, with their slack: at most count a path group, over the scenes
# that args name. Path objects do not outlive another timing query or an edit, so the endpoints are read first.
proc hold_endpoints {count args} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count $count -slack_max $::hold_margin {*}$args] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $endpoints
}

# Each endpoint gets buffers on its own pin, one for every 10 ps that it misses the margin by, unless its setup slack
# could not take them.
proc buffer_hold_endpoints {endpoints} {
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    set setup_slack [get_property [get_pins $name] slack_max]
    set count [expr {int(ceil((-$slack + $::hold_margin) / 10.0))}]
    puts [format "%s: hold %.1f ps, setup %.1f ps, %d buffers" $name $slack $setup_slack $count]
    if {$setup_slack < 20 * $count} continue
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $name] -buffer_cell $::hold_buffer -buffer_name hold_pin_buffer \
        -net_name hold_pin_net
    }
  }
}

# PORT BUFFERS
# Every input reaches logic through a buffer of its own. The scan inputs are stitched straight to their first flop,
# which hold repair buffers in one floorplan and not in another.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster [lindex $::port_buffer 0]]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    if {$buffered || ![llength $loads]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[regsub -all {\W} $name _]]
    set output [odb::dbNet_create $block port_buffer_net_[regsub -all {\W} $name _]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm [lindex $::port_buffer 1]] connect $net
    [$buffer findITerm [lindex $::port_buffer 2]] connect $output
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$buffer_master getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$buffer_master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "port buffer on $name for [llength $loads] loads"
  }
}

# PORT REGISTER ARRIVALS
# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival. A channel
# register whose tap could not meet the mean at the tree stage gets delay buffers on its clock pin, one for each
# step that it lies early by beyond that limit less the margin.
proc delay_early_port_registers {} {
  set margin 10                     ;# ps
  set step 15                       ;# ps, about one BUFx4f at SS
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|axil_clk|scan_en)$}]
  set registers {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  puts "[dict size $registers] port registers"
  foreach clock {clk axil_clk} {
    set mean [mean_clock_arrival $clock slow]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {0.05 * $period - $margin}]
    foreach register [dict keys $registers] {
      set clock_pin $register/CLK
      if {[get_pins -quiet $register/SI] eq ""} continue
      sta::worst_slack_cmd max
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $clock_pin] vertices] 0] rise]
      if {![dict exists $arrivals $clock slow]} continue
      set offset [expr {[dict get $arrivals $clock slow] * 1e12 - $mean}]
      if {$offset >= -$limit} {
        if {$offset > $limit} {
          puts [format "port register %s: %.1f ps late at SS against a mean of %.1f ps, not mended" $register \
            $offset $mean]
        }
        continue
      }
      set count [expr {int(ceil((-$offset - $limit) / $step))}]
      puts [format "port register %s: %.1f ps early at SS against a mean of %.1f ps, %d delay buffers" $register \
        $offset $mean $count]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins $clock_pin] -buffer_cell $::clock_tap_buffer \
          -buffer_name port_clock_buffer -net_name port_clock_net
      }
    }
  }
}
