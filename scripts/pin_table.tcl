source flow/lib.tcl

# PIN TABLE
# Prints the pins of a stage's database in the layout of the integration notes' pin table: one row for each bus or
# single port, in the order of each side's patterns, with the pin centres along the edge in um.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc centre {bterm side} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$side in {west east}} {
    return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

foreach {side patterns} $pin_sides {
  set layer [dict get $pin_layers $side]
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $ports $pattern]]
  }
  set groups {}
  foreach name $names {
    regexp {^([^\[]+)} $name -> base
    dict lappend groups $base $name
  }
  dict for {base members} $groups {
    set positions [lmap name $members { centre [$block findBTerm $name] $side }]
    if {[llength $members] == 1} {
      puts [format "%-5s  %-5s  %-38s  %.3f" $side $layer $base [lindex $positions 0]]
    } else {
      set first [lindex [regexp -inline {\[(\d+)\]} [lindex $members 0]] 1]
      set last [lindex [regexp -inline {\[(\d+)\]} [lindex $members end]] 1]
      set steps [lsort -real -unique [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
        format %.3f [expr {$b - $a}]
      }]]
      puts [format "%-5s  %-5s  %-38s  %.3f to %.3f  %s" $side $layer "$base\[$first\] to \[$last\]" \
        [lindex $positions 0] [lindex $positions end] [join $steps " or "]]
    }
  }
}
