source flow/settings.tcl

# Liberty of the slow corner, standard cells first so that the session works in ps and fF.
proc read_slow_views {} {
  foreach lib [concat $::cell_libs(slow) $::macro_libs] {
    read_liberty $lib
  }
}

# A stage's database with its views, parasitic estimates and constraints.
proc open_stage {name} {
  read_slow_views
  read_db $::build_dir/$name.odb
  set_layer_parasitics
  source $::sdc_file
  set_dont_use $::dont_use
}

proc set_layer_parasitics {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::wire_rc_clock_layer
}

# Electrical repair inside sign-off's limits. Placement estimates read a long net's slew several percent under its
# extracted value, and a wide select left on one buffer with over a hundred loads broke the slew limit after routing.
proc repair_electrical {} {
  set_max_fanout $::max_fanout [current_design]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# Setup and hold at the slow corner, with the worst paths by start and end point. The flow's view leaves scan_en
# free. The functional view then holds it at 0 as sign-off does, and stays loaded.
proc report_stage_timing {name} {
  foreach view {flow func} {
    if {$view eq "func"} {
      set ::SIGNOFF_MODE func
      source $::sdc_file
    }
    set file $::build_dir/$name.$view.timing.rpt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    report_checks -path_delay max -group_path_count 30 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -group_path_count 2 >> $file
    puts [format "%s %s view: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $view \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

proc macro_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# The channels between facing swath buffer columns, from the west: {west east bottom top} in database units each,
# over the height of the columns. A column whose buffers face east (MY) opens a channel that the next one closes.
proc swath_channels {} {
  set columns {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne [lindex $::macro_masters 0]} continue
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set channels {}
  set opening {}
  foreach x [lsort -integer [dict keys $columns]] {
    set insts [dict get $columns $x]
    if {[llength $opening]} {
      set boxes [lmap inst [concat $opening $insts] { $inst getBBox }]
      lappend channels [list [[[lindex $opening 0] getBBox] xMax] $x \
        [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
      set opening {}
    } elseif {[[lindex $insts 0] getOrient] eq "MY"} {
      set opening $insts
    }
  }
  return $channels
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# SLICE SITES
# Every scripted lane register with its site: {instance x y orientation}, in database units. The database keeps the
# netlist's escaped brackets in instance names. Lane 0 takes the south band and lane 1 the north band, which ends at
# the core's north edge or under the swath buffers. A lane's columns share the row of bit 0, so a register bit keeps
# its row from stage to stage, and the columns step east from the macros' backs. A column moves east by sites until
# no tap is in its way. The placement and the check both call this, so the sites follow from the floorplan alone.
proc slice_sites {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]

  set orientation {}
  foreach row $rows {
    dict set orientation [[$row getBBox] yMin] [$row getOrient]
  }

  set taps {}
  set back 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(.*\.)(l\d+_[a-z_]+)\\\[(\d+)\\\]_reg$} [$inst getName] -> prefix register bit]} {
      lappend bits($prefix$register) [list $bit $inst]
      set lanes($prefix) 1
    } elseif {[$master getName] eq $::tap_cell} {
      lappend taps [$inst getBBox]
    }
  }

  # The lanes start east of set B's back, or where they hang below the swath buffers, east of the macros under them.
  set ceiling [$core yMax]
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] eq [lindex $::macro_masters 0]} {
      set back [expr {max($back, [[$inst getBBox] xMax])}]
      set ceiling [expr {min($ceiling, [[$inst getBBox] yMin] - [dbu $::macro_halo])}]
    }
  }
  if {$::slice_ceiling eq "swath"} {
    set back 0
    foreach inst [macro_insts] {
      if {[[$inst getBBox] yMax] < $ceiling} {
        set back [expr {max($back, [[$inst getBBox] xMax])}]
      }
    }
  } else {
    set ceiling [$core yMax]
  }

  set flop_width [[[ord::get_db] findMaster $::scan_flop] getWidth]
  set first [expr {$back + [dbu [expr {$::macro_halo + $::slice_west_gap}]]}]
  set last [expr {[$core xMax] - [dbu $::slice_east_gap] - $flop_width}]
  set pitch [expr {($last - $first) / ([llength $::slice_stages] - 1)}]
  set edge [dbu $::slice_edge_gap]

  set sites {}
  set lane 0
  foreach prefix [lsort -dictionary [array names lanes]] {
    set columns {}
    set tallest 0
    foreach stage $::slice_stages {
      set column {}
      foreach register $stage {
        if {![info exists bits($prefix$register)]} {
          error "slice register $prefix$register not found"
        }
        foreach entry [lsort -integer -index 0 $bits($prefix$register)] {
          lappend column [lindex $entry 1]
        }
      }
      lappend columns $column
      set tallest [expr {max($tallest, [llength $column])}]
    }

    if {$lane == 0} {
      set bottom [expr {[$core yMin] + $edge}]
    } else {
      set bottom [expr {$ceiling - $edge - $tallest * $row_height}]
    }
    set bottom [expr {[$core yMin] + $row_height * (($bottom - [$core yMin]) / $row_height)}]

    set stage 0
    foreach column $columns {
      set x [expr {$first + $stage * $pitch}]
      set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
      set top [expr {$bottom + [llength $column] * $row_height}]
      set blocked 1
      while {$blocked} {
        set blocked 0
        foreach tap $taps {
          if {[$tap yMin] >= $bottom && [$tap yMax] <= $top && [$tap xMax] > $x && [$tap xMin] < $x + $flop_width} {
            set x [expr {$x + $site_width}]
            set blocked 1
            break
          }
        }
      }

      set y $bottom
      foreach inst $column {
        lappend sites [list $inst $x $y [dict get $orientation $y]]
        set y [expr {$y + $row_height}]
      }
      incr stage
    }
    incr lane
  }
  return $sites
}

# The clock port behind a clock net, through clock gates and buffers; empty if none.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

# What a scan net feeds next, through any buffers and inverters that repair put in: {flop INSTANCE}, {port NAME}
# for a scan output, or {} where the chain breaks off.
proc chain_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return {}
}

# Each chain as {scan_in_port {flop ...} scan_out_port}, followed from its scan input through SI and QN. The scan
# output is empty where the chain breaks off.
proc scan_chains {} {
  set block [ord::get_db_block]
  set limit [llength [$block getInsts]]
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set flops {}
    set end ""
    set net [$port getNet]
    while {$net ne "NULL" && [llength $flops] <= $limit} {
      lassign [chain_successor $net] kind next
      if {$kind eq "port"} {
        set end $next
      }
      if {$kind ne "flop"} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains [list [$port getName] $flops $end]
  }
  return $chains
}
