source flow/lib.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_detail_place"}]
read_db $build_dir/$stage.odb

# SLICE CHECK
# Every scripted register must stay in its column, keep its bit order within the column and lie within the
# tolerance of its scripted site. The sites are computed afresh from the floorplan.
set tolerance [dbu $slice_tolerance]
set displaced 0
set previous {}
set sites [slice_sites]
foreach site $sites {
  lassign $site inst x y
  lassign [$inst getLocation] actual_x actual_y
  set name [$inst getName]
  set problems {}

  if {$actual_x != $x} {
    lappend problems "out of its column by [um [expr {$actual_x - $x}]] um"
  }
  if {hypot($actual_x - $x, $actual_y - $y) > $tolerance} {
    lappend problems [format "%.3f um from its site" [um [expr {hypot($actual_x - $x, $actual_y - $y)}]]]
  }
  if {[llength $previous] && [lindex $previous 0] == $x && [lindex $previous 1] >= $actual_y} {
    lappend problems "out of bit order"
  }
  if {![$inst isFixed]} {
    lappend problems "no longer fixed"
  }
  set previous [list $x $actual_y]

  if {[llength $problems]} {
    incr displaced
    puts "DISPLACED $name: [join $problems {, }]"
  }
}

puts "check_slices: [llength $sites] scripted registers, $displaced displaced in $stage"
if {$displaced} {
  exit 1
}
