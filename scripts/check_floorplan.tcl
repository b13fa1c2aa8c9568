source flow/lib.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_global_place"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# UTILIZATION AND OUTLINE
# Utilization is judged where it is set, on the floorplan: synthesized cells, taps and macros over the core.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build_dir/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_width [expr {double([$core dx])}]
set core_height [expr {double([$core dy])}]
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
puts [format "utilization %.2f%% (target %.0f%% +-1), aspect %.3f (target %.2f +-%.0f%%)" [expr {100 * $utilization}] \
  [expr {100 * $core_utilization}] $aspect $core_aspect [expr {100 * $aspect_tolerance}]]
if {abs($utilization - $core_utilization) > 0.01} {
  fail [format "utilization %.2f%% is not within 1 point of %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {abs($aspect / $core_aspect - 1) > $aspect_tolerance} {
  fail [format "aspect %.3f is not within %.0f%% of %.2f" $aspect [expr {100 * $aspect_tolerance}] $core_aspect]
}
odb::dbDatabase_destroy $floorplan

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# MACROS
# Swath buffers 0 to 3 and the mask buffer face east (MY), swath buffers 4 to 7 face west (R0), each with its halo
# on every side. Cells are legal from detailed placement (stage 7) on, and from then no cell may be inside a halo.
set cells {}
if {[scan $stage %d] >= 7} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cells [$inst getBBox]
    }
  }
}
foreach inst [macro_insts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $macro_masters 1]} {
    set wanted MY
  } else {
    set wanted [expr {[lindex [regexp -all -inline {\d+} $name] 0] < 4 ? "MY" : "R0"}]
  }
  if {[$inst getOrient] ne $wanted} {
    fail "macro $name is [$inst getOrient], not $wanted"
  }

  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro $name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$halo $side] != [dbu $macro_halo]} {
      fail "macro $name has a halo of [um [$halo $side]] um on $side, not $macro_halo"
    }
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
  set inside 0
  foreach cell $cells {
    if {[$cell xMin] < [lindex $keep_out 2] && [$cell xMax] > [lindex $keep_out 0] &&
        [$cell yMin] < [lindex $keep_out 3] && [$cell yMax] > [lindex $keep_out 1]} {
      incr inside
    }
  }
  if {$inside} {
    fail "$inside cells inside the keep-out of macro $name"
  }
}

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {!$soft} {
  fail "no soft blockage at the channel mouth"
}

# PINS
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName] $bterm
}
set placed {}
foreach {side patterns} $pin_sides {
  foreach {name bterm} $ports {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    dict set placed $name 1

    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port $name has no pin"
      continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_side [switch $side {
        west  { expr {[$box xMin] == [$die xMin]} }
        east  { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$on_side} {
        fail "port $name is not on the $side edge"
      }
      if {$layer ne [dict get $pin_layers $side]} {
        fail "port $name is on $layer, not [dict get $pin_layers $side]"
      }
    }
  }
}
foreach {name bterm} $ports {
  if {![dict exists $placed $name]} {
    fail "port $name belongs to no side"
  }
}

# ROUTING LAYERS
# Signals stay on M2 to M7: the flow's setting, the ports and any signal wire already drawn. Route guides are not
# judged, since the global router leaves guides on M1 for pin access where no wire is drawn.
if {$signal_layers ne "M2-M7"} {
  fail "signal layers are set to $signal_layers, not M2-M7"
}
set allowed {M2 M3 M4 M5 M6 M7}
foreach {name bterm} $ports {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        fail "port $name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set drawn [$shape cget -shape]
      if {[$drawn isVia]} {
        set via [expr {[$drawn getTechVia] ne "NULL" ? [$drawn getTechVia] : [$drawn getVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape cget -layer] getName]
      }
      if {$layer ni $allowed} {
        fail "net [$net getName] is routed on $layer"
        break
      }
    }
  }
}

# SCAN
# Once stitched, every scan flop sits in exactly one of the chains, each chain ends at its own scan output, and no
# chain changes clock.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop && ![is_spare $inst]} {
    incr scan_flops
  }
}
set chains [scan_chains]
set stitched 0
foreach chain $chains {
  incr stitched [llength [lindex $chain 1]]
}
if {$stitched} {
  set index 0
  set seen {}
  foreach chain $chains {
    lassign $chain scan_in flops scan_out
    if {$scan_out ne "scan_out\[$index\]"} {
      fail "chain $scan_in ends at '$scan_out', not scan_out\[$index\]"
    }
    set clocks {}
    foreach flop $flops {
      dict set clocks [clock_source [[$flop findITerm CLK] getNet]] 1
      if {[dict exists $seen $flop]} {
        fail "[$flop getName] is in two chains"
      }
      dict set seen $flop 1
    }
    if {[dict size $clocks] != 1} {
      fail "chain $scan_in mixes clocks [dict keys $clocks]"
    }
    puts "chain $index: [llength $flops] flops on [dict keys $clocks]"
    incr index
  }
  if {[llength $chains] != 16} {
    fail "[llength $chains] chains, not 16"
  }
  if {$stitched != $scan_flops} {
    fail "$stitched of $scan_flops scan flops are in a chain"
  }
} else {
  puts "scan chains not stitched yet in $stage"
}

# SWATH CHANNELS
# Reported, not judged: the cells between facing swath buffer columns over their height, and how many of them are
# hold buffers.
set all_hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
  incr all_hold_buffers [string match hold* [$inst getName]]
}
foreach channel [swath_channels] {
  lassign $channel channel_west channel_east channel_bottom channel_top
  set channel_cells 0
  set channel_area 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {$x >= $channel_west && $x < $channel_east && $y >= $channel_bottom && $y < $channel_top} {
      incr channel_cells
      incr channel_area [expr {[$master getWidth] * [$master getHeight]}]
      incr hold_buffers [string match hold* [$inst getName]]
    }
  }
  set channel_box_area [expr {double($channel_east - $channel_west) * ($channel_top - $channel_bottom)}]
  puts [format "swath channel at x %.2f um, %.2f um wide: %d cells, %.1f%% of its area, %d hold buffers of %d in the block" \
    [um $channel_west] [um [expr {$channel_east - $channel_west}]] $channel_cells \
    [expr {100.0 * $channel_area / $channel_box_area}] $hold_buffers $all_hold_buffers]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
