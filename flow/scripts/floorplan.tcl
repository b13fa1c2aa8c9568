source flow/lib.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_views
read_verilog $build_dir/1_synth.v
link_design $design

# OUTLINE
# The core holds the synthesized cells, the taps and the macros at the target utilization. Beside the macro columns
# tapcell puts about one tap per four tap distances of a row and four end caps in it, which sets the tap share.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set site_width [um [[$tap_master getSite] getWidth]]
set row_height [um [[$tap_master getSite] getHeight]]
set tap_area [expr {[um [$tap_master getWidth]] * $row_height}]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set tap_share [expr {$tap_area / $row_height * (0.25 / $tap_distance + 4.0 / $core_width)}]
set core_area [expr {$core_area / (1.0 - $tap_share / $core_utilization)}]
set core_width [expr {$site_width * round(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $core_aspect / $row_height)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# MACROS
# Every macro has its pins on the west edge. Set A (swath buffers 0 to 3) is mirrored to face east across a channel
# at set B (4 to 7). In columns, each set is one column stacked down from the north edge, the mask buffer is mirrored
# against set B's back, and the south strip is left to the sequencer and the register file. In pairs, each channel
# serves four dies: buffers 0, 1, 4 and 5 the west channel and 2, 3, 6 and 7 the east one, two high from the north
# edge, and the mask buffer faces east from the core's south-west corner, under the lanes' west ends.
set swath_buffers {}
set mask_buffer {}
foreach inst [macro_insts] {
  set master [[$inst getMaster] getName]
  if {$master eq [lindex $macro_masters 0]} {
    lappend swath_buffers [list [regexp -all -inline {\d+} [$inst getName]] $inst]
  } elseif {$master eq [lindex $macro_masters 1]} {
    set mask_buffer $inst
  }
}
set swath_buffers [lmap entry [lsort -dictionary -index 0 $swath_buffers] { lindex $entry 1 }]
if {[llength $swath_buffers] != 8 || $mask_buffer eq ""} {
  error "expected eight [lindex $macro_masters 0] and one [lindex $macro_masters 1], found [llength [macro_insts]] macros"
}

set swath_master [[lindex $swath_buffers 0] getMaster]
set swath_width [um [$swath_master getWidth]]
set swath_height [um [$swath_master getHeight]]
if {$swath_arrangement eq "columns" && $core_height < $min_column_height} {
  error [format "core height %.2f um is under %.1f um: the swath buffers need the two by two arrangement" \
    $core_height $min_column_height]
}

# Macro origins sit on rows, on the site grid and on the M4 tracks of their pins.
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitchY]]
proc snap_y {y {step -1}} {
  global core_margin row_height m4_pitch
  set row [expr {$step < 0 ? int(floor(($y - $core_margin) / $row_height + 1e-6)) :
    int(ceil(($y - $core_margin) / $row_height - 1e-6))}]
  while {abs(fmod($core_margin + $row * $row_height + 1e-6, $m4_pitch)) > 2e-6} {
    incr row $step
  }
  expr {$core_margin + $row * $row_height}
}
proc snap_x {x} {
  global core_margin site_width
  expr {$core_margin + $site_width * round(($x - $core_margin) / $site_width)}
}

# Each column is stacked down from the north edge. The small gaps that the grids leave between stacked macros lie
# within their halos and get no rows.
set core_top [expr {$core_margin + $core_height}]
switch $swath_arrangement {
  columns {
    set set_a_x $core_margin
    set columns [list $set_a_x [snap_x [expr {$set_a_x + $swath_width + $swath_channel}]]]
    set stacks {{3 7} {2 6} {1 5} {0 4}}
  }
  pairs {
    set set_a_x $core_margin
    set set_b_x [snap_x [expr {$set_a_x + $swath_width + $swath_channel}]]
    set east_a_x [snap_x [expr {$set_b_x + $swath_width + 2 * $macro_halo}]]
    set columns [list $set_a_x $set_b_x $east_a_x [snap_x [expr {$east_a_x + $swath_width + $swath_channel}]]]
    set stacks {{1 5 3 7} {0 4 2 6}}
  }
  default {
    error "unknown swath arrangement $swath_arrangement"
  }
}
set y $core_top
foreach stack $stacks {
  set y [snap_y [expr {$y - $swath_height}]]
  foreach index $stack x $columns {
    set orientation [expr {$index < 4 ? "MY" : "R0"}]
    place_macro -macro_name [[lindex $swath_buffers $index] getName] -location [list $x $y] -orientation $orientation
  }
}
set column_bottom $y
if {$column_bottom < $core_margin} {
  error "the swath buffer columns do not fit in the core"
}
set set_b_x [lindex $columns 1]

set mask_master [$mask_buffer getMaster]
switch $mask_position {
  set_b {
    set mask_x [expr {$core_margin + $site_width * ceil(($set_b_x + $swath_width - $core_margin) / $site_width - 1e-6)}]
    set mask_y [snap_y [expr {$core_margin + ($core_height - [um [$mask_master getHeight]]) / 2}]]
  }
  west_corner {
    set mask_x $core_margin
    set mask_y [snap_y $core_margin 1]
  }
  west_middle {
    set mask_x $core_margin
    set mask_y [snap_y [expr {($core_margin + $column_bottom - $macro_halo - [um [$mask_master getHeight]]) / 2}]]
  }
  default {
    error "unknown mask buffer position $mask_position"
  }
}
place_macro -macro_name [$mask_buffer getName] -location [list $mask_x $mask_y] -orientation MY

set halo [dbu $macro_halo]
foreach inst [macro_insts] {
  $inst setHalo $halo $halo $halo $halo 0
  $inst setPlacementStatus FIRM
}

# CHANNEL MOUTHS
# The placer would fill a channel's open south end with logic and choke the routes into it.
foreach {west east} $columns {
  create_blockage -soft -region [list [expr {$west + $swath_width + $macro_halo}] \
    [expr {$column_bottom - $channel_blockage_depth}] [expr {$east - $macro_halo}] \
    [expr {$column_bottom + $channel_blockage_depth}]]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_count 0
set tap_area_placed 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
    set tap_area_placed [expr {$tap_area_placed + $tap_area}]
  }
}
set utilization [expr {($cell_area + $tap_area_placed + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d taps, utilization %.2f%%, aspect %.3f" $tap_count [expr {100 * $utilization}] \
  [expr {$core_height / $core_width}]]

# PINS
# Each side takes its ports in the order of the patterns, a bus bit 0 first, spread evenly over the middle of the
# side, or over its span where one is set, on tracks of the side's layer.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

foreach {side patterns} $pin_sides {
  set layer [[ord::get_db_tech] findLayer [dict get $pin_layers $side]]
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }

  set vertical [expr {$side in {south north}}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set origin [um [lindex $tracks 0]]
  set pitch [expr {[um [lindex $tracks 1]] - $origin}]
  set length [expr {$vertical ? $die_width : $die_height}]
  if {[dict exists $pin_spans $side]} {
    lassign [dict get $pin_spans $side] first last
    set step [expr {$length * ($last - $first) / [llength $names]}]
    set wanted [expr {$length * $first + $step / 2}]
  } else {
    set step [expr {$length * 0.8 / [llength $names]}]
    set wanted [expr {$length * 0.1 + $step / 2}]
  }
  set width [um [$layer getWidth]]
  set size [expr {$vertical ? [list $width 0.2] : [list 0.2 $width]}]

  foreach name $names {
    set position [expr {$origin + $pitch * round(($wanted - $origin) / $pitch)}]
    set wanted [expr {$wanted + $step}]
    switch $side {
      west  { set location [list 0.1 $position] }
      east  { set location [list [expr {$die_width - 0.1}] $position] }
      south { set location [list $position 0.1] }
      north { set location [list $position [expr {$die_height - 0.1}]] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary \
      -placed_status
  }
}

# TIE CELLS
# The version field's tie pairs are the metal-programmable bits: repair of the tie fanout passes them by, unused
# half included. The unused half's net takes the name of its wire in version_tie (high or low), so that every net
# of the field has a name of its own. They are held dont_touch from the slices stage on, once on the supplies.
set version_ties {}
foreach inst [$block getInsts] {
  if {![is_version_tie $inst]} continue
  lappend version_ties $inst
  $inst setDoNotTouch 1
  set net [[$inst getFirstOutput] getNet]
  if {![string match *.version* [$net getName]]} {
    $net rename [string map {.u_tie_high .high .u_tie_low .low} [$inst getName]]
  }
}
foreach tie [list $tie_high $tie_low] {
  set lib_cell [get_lib_cells [lindex $tie 0]]
  repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/[lindex $tie 0]/[lindex $tie 1]
}
foreach inst $version_ties {
  $inst setDoNotTouch 0
}

# Repair leaves the tie cells at the core's south-west corner. Where a macro covers it they move to the nearest row,
# so that the grid's connectivity check finds them on a rail until placement.
set rows [lsort -integer -index 1 [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax]
}]]]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set on_row 0
  foreach row $rows {
    lassign $row x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    $inst setLocation {*}[lrange [lindex $rows 0] 0 1]
  }
}

save_stage 2_floorplan
