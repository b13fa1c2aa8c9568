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

# Sign-off's modes hold scan_en, or in scan shift the scan flops' SE pins, by case analysis (the SDC's SCAN ENABLE).
# The flow's own timing holds neither, so that shift paths are timed and repaired.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::scan_flop_enables] && [llength $::scan_flop_enables]} {
    unset_case_analysis $::scan_flop_enables
  }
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

# CLOCK LATENCY
# The latency at a clock pin is taken midway between its early and late rising arrival.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Data inputs and outputs of a register, without its scan pins.
proc data_pins {inst direction} {
  lmap pin [get_pins -of_objects $inst -filter "direction == $direction"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SI SE}} continue
    set pin
  }
}

# The registers on paths between clk and axil_clk, from each register's clock, cell and clock pin (dicts by name):
# {clk_count clk_mean axil_clk_count axil_clk_mean} of their latency. Every axil_clk register is searched both ways,
# since that domain is the smaller one.
proc crossing_latency {domains cells clock_pins} {
  set crossing {}
  dict for {name clock} $domains {
    if {$clock ne "axil_clk"} continue
    set inst [dict get $cells $name]
    set found {}
    lappend found {*}[get_fanin -to [data_pins $inst input] -startpoints_only -only_cells -flat -trace_arcs enabled]
    lappend found {*}[get_fanout -from [data_pins $inst output] -endpoints_only -only_cells -flat -trace_arcs enabled]
    foreach other $found {
      set other_name [get_full_name $other]
      if {[dict exists $domains $other_name] && [dict get $domains $other_name] eq "clk"} {
        dict set crossing $other_name clk
        dict set crossing $name axil_clk
      }
    }
  }
  set times {clk {} axil_clk {}}
  dict for {name clock} $crossing {
    dict lappend times $clock [latency [dict get $clock_pins $name]]
  }
  list [llength [dict get $times clk]] [mean [dict get $times clk]] [llength [dict get $times axil_clk]] \
    [mean [dict get $times axil_clk]]
}

# VERSION FIELD
# The tie pairs of ID[15:8], one pair a bit, from the register file's version_tie instances.
proc is_version_tie {inst} {
  string match *.u_version_tie.u_tie_* [$inst getName]
}

# The version ties, the spares and their nets are dont_touch, so that no repair, tree or ECO step resizes,
# buffers or removes them. A dont_touch cell is left out of global_connect: this comes after the supplies.
proc hold_ties_and_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_version_tie $inst] || [is_spare $inst]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
          $net setDoNotTouch 1
        }
      }
    }
  }
}

# SPARE CELLS
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# A spare group's width and height in database units.
proc spare_group_size {} {
  set width 0
  foreach row $::spare_rows {
    set row_width 0
    foreach cell $row {
      incr row_width [[[ord::get_db] findMaster [dict get $::spare_masters [lindex [split $cell _] 0]]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  list $width [expr {[llength $::spare_rows] * $row_height}]
}

# Rectangles that no spare group may overlap, {xMin yMin xMax yMax} in database units: fixed cells (macros with halo
# and clearance, slice registers with clearance, taps), the pin areas, the channels' routing corridors and the
# placement blockages.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set clearance [dbu $::spare_clearance]
  set rects {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set margin [expr {[dbu $::macro_halo] + $clearance}]
      lappend rects [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$master getName] eq $::tap_cell || [is_spare $inst]} {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend rects [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
    }
  }

  # Pin areas: along each side over its pins' extent, from the die edge to the pin depth inside the core.
  set depth [dbu $::spare_pin_depth]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMax] <= [$core xMin]} {
        set side west
        set along [list [$box yMin] [$box yMax]]
      } elseif {[$box xMin] >= [$core xMax]} {
        set side east
        set along [list [$box yMin] [$box yMax]]
      } elseif {[$box yMax] <= [$core yMin]} {
        set side south
        set along [list [$box xMin] [$box xMax]]
      } else {
        set side north
        set along [list [$box xMin] [$box xMax]]
      }
      if {[info exists extent($side)]} {
        lassign $extent($side) low high
        set along [list [expr {min($low, [lindex $along 0])}] [expr {max($high, [lindex $along 1])}]]
      }
      set extent($side) $along
    }
  }
  foreach side [array names extent] {
    lassign $extent($side) low high
    set low [expr {$low - $depth}]
    set high [expr {$high + $depth}]
    switch $side {
      west  { lappend rects [list [$die xMin] $low [expr {[$core xMin] + $depth}] $high] }
      east  { lappend rects [list [expr {[$core xMax] - $depth}] $low [$die xMax] $high] }
      south { lappend rects [list $low [$die yMin] $high [expr {[$core yMin] + $depth}]] }
      north { lappend rects [list $low [expr {[$core yMax] - $depth}] $high [$die yMax]] }
    }
  }

  # Channel corridors along both macro edges, where the pins' wires run.
  set corridor [dbu $::spare_corridor]
  foreach channel [swath_channels] {
    lassign $channel west east bottom top
    lappend rects [list $west $bottom [expr {$west + $corridor}] $top] [list [expr {$east - $corridor}] $bottom $east $top]
  }

  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $rects
}

# SPARE SITES
# The lower-left corners of the spare groups, {x y} in database units: the channels' centre columns first, then the
# lattice, each group at the free spot nearest its target, then more groups at the spots of the standard-cell area
# furthest from any group until none is beyond the reach. The placement calls it once the slices are fixed, so the
# sites follow from the floorplan alone. Prints the count and the coverage of the rows, sampled every 2 um along
# every fourth row.
proc spare_sites {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [spare_group_size] width height
  spare_map rows bins

  # Targets: group centres.
  set targets {}
  set channels [swath_channels]
  foreach channel $channels {
    lassign $channel west east bottom top
    set pitch [dbu $::spare_channel_pitch]
    for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {incr y $pitch} {
      lappend targets [list [expr {($west + $east) / 2}] $y]
    }
  }
  lassign [lmap value $::spare_lattice { dbu $value }] step_x step_y
  set line 0
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    set offset [expr {$line % 2 ? 3 * $step_x / 4 : $step_x / 4}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $step_x} {
      set in_channel 0
      foreach channel $channels {
        lassign $channel west east bottom top
        if {$x >= $west && $x <= $east && $y >= $bottom && $y <= $top} {
          set in_channel 1
        }
      }
      if {!$in_channel} {
        lappend targets [list $x $y]
      }
    }
    incr line
  }

  set sites {}
  foreach target $targets {
    set site [spare_spot rows bins $target $width $height]
    if {$site ne ""} {
      lappend sites $site
    }
  }

  # Coverage samples on every fourth row.
  set samples {}
  foreach y [lsort -integer [array names rows]] {
    if {(($y - [$core yMin]) / $row_height) % 4} continue
    foreach span $rows($y) {
      lassign $span x_min x_max
      for {set x [expr {$x_min + [dbu 1.0]}]} {$x < $x_max} {incr x [dbu 2.0]} {
        lappend samples [list $x [expr {$y + $row_height / 2}]]
      }
    }
  }
  set distance [lrepeat [llength $samples] inf]
  set placed 0
  set reach [dbu $::spare_reach]
  set skipped {}
  while 1 {
    foreach site [lrange $sites $placed end] {
      set cx [expr {[lindex $site 0] + $width / 2}]
      set cy [expr {[lindex $site 1] + $height / 2}]
      set index 0
      foreach sample $samples {
        set d [expr {abs([lindex $sample 0] - $cx) + abs([lindex $sample 1] - $cy)}]
        if {$d < [lindex $distance $index]} {
          lset distance $index $d
        }
        incr index
      }
    }
    set placed [llength $sites]
    set worst -1
    set worst_index -1
    set index 0
    foreach d $distance {
      if {$d > $reach && $d > $worst && $index ni $skipped} {
        set worst $d
        set worst_index $index
      }
      incr index
    }
    if {$worst_index < 0} break
    set site [spare_spot rows bins [lindex $samples $worst_index] $width $height]
    if {$site eq ""} {
      lappend skipped $worst_index
      continue
    }
    lappend sites $site
  }
  foreach index $skipped {
    lassign [lindex $samples $index] x y
    puts [format "spare sites: no spot for a group within 12 um of (%.1f, %.1f), %.1f um from the nearest group" \
      [um $x] [um $y] [um [lindex $distance $index]]]
  }
  set worst [tcl::mathfunc::max {*}$distance]
  puts [format "spare sites: %d groups, %d targets, %d row samples, furthest %.1f um from a group centre, %d beyond %.1f um" \
    [llength $sites] [llength $targets] [llength $samples] [um $worst] [llength $skipped] $::spare_reach]
  return $sites
}

# The rows' spans by their bottom edge, and the keep-outs sorted into 10 um bins, for spare_spot.
proc spare_map {rows_name bins_name} {
  upvar $rows_name rows $bins_name bins
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set bins(size) [dbu 10.0]
  foreach rect [spare_keepouts] {
    spare_bin_add bins $rect
  }
}

proc spare_bin_add {bins_name rect} {
  upvar $bins_name bins
  set bin $bins(size)
  lassign $rect x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      lappend bins($i,$j) $rect
    }
  }
}

# The free spot for a box nearest to a target centre within 12 um, Manhattan, on the rows and the site grid;
# empty if there is none. A spot needs rows under the box's whole width and no keep-out in it. The spot found is
# a keep-out from then on.
proc spare_spot {rows_name bins_name target width height} {
  upvar $rows_name rows $bins_name bins
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin $bins(size)
  lassign $target tx ty
  set window [dbu 12.0]
  set step [expr {5 * $site_width}]
  set x0 [expr {[$core xMin] + $site_width * round(($tx - $width / 2 - [$core xMin]) / double($site_width))}]
  set y0 [expr {[$core yMin] + $row_height * round(($ty - $height / 2 - [$core yMin]) / double($row_height))}]
  set count [expr {$window / $step}]
  set row_count [expr {$window / $row_height}]
  set candidates {}
  for {set i -$count} {$i <= $count} {incr i} {
    for {set j -$row_count} {$j <= $row_count} {incr j} {
      set x [expr {$x0 + $i * $step}]
      set y [expr {$y0 + $j * $row_height}]
      lappend candidates [list [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}] $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - x y
    set fits 1
    for {set row_y $y} {$row_y < $y + $height && $fits} {incr row_y $row_height} {
      set fits 0
      if {![info exists rows($row_y)]} break
      foreach span $rows($row_y) {
        if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
          set fits 1
        }
      }
    }
    if {!$fits} continue
    for {set i [expr {$x / $bin}]} {$i <= ($x + $width) / $bin && $fits} {incr i} {
      for {set j [expr {$y / $bin}]} {$j <= ($y + $height) / $bin && $fits} {incr j} {
        if {![info exists bins($i,$j)]} continue
        foreach rect $bins($i,$j) {
          lassign $rect x_min y_min x_max y_max
          if {$x < $x_max && $x_min < $x + $width && $y < $y_max && $y_min < $y + $height} {
            set fits 0
            break
          }
        }
      }
    }
    if {$fits} {
      spare_bin_add bins [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      return [list $x $y]
    }
  }
  return ""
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
