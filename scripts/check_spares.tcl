source flow/lib.tcl

# SPARE CELLS
# Counts the spares by kind and group, checks their ties and open outputs, and measures how far each register and
# clock gate lies from a complete group, centre to centre. A spare flop's clock pin is on clk before the tree stage and
# on a leaf net of clk after it. Whether a spare moved or changed is sign-off's frozen check.
# CHECK_SPARES_PLANT=1 moves the first slice register, in this session only, to the core's point furthest from any
# group, so that the check must fail.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set reach 20.0
set failures {}
proc fail {message} {
  lappend ::failures $message
}

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
puts "spares: $stage in $build_dir"

# KINDS AND GROUPS
set wanted {}
foreach row $spare_rows {
  foreach cell $row {
    dict incr wanted [lindex [split $cell _] 0]
  }
}
set groups {}
set kinds {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    fail "[$inst getName]: not a spare_g<N>_<kind>_<i> name"
    continue
  }
  if {![dict exists $wanted $kind] || [[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    fail "[$inst getName]: [[$inst getMaster] getName] is not the $kind master"
    continue
  }
  dict lappend groups $group $inst
  dict incr kinds $kind
}
puts "spares: [dict size $groups] groups, [tcl::mathop::+ {*}[dict values $kinds]] cells"
foreach kind [dict keys $wanted] {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts [format "  %-6s %-22s %4d (%d a group)" $kind [dict get $spare_masters $kind] $count [dict get $wanted $kind]]
}

set centres {}
foreach group [lsort -integer [dict keys $groups]] {
  set counts {}
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach inst [dict get $groups $group] {
    dict incr counts [lindex [split [$inst getName] _] 2]
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  if {[lsort [dict keys $counts]] ne [lsort [dict keys $wanted]] ||
      [lmap kind [lsort [dict keys $wanted]] { dict get $counts $kind }] ne
      [lmap kind [lsort [dict keys $wanted]] { dict get $wanted $kind }]} {
    fail "group $group is not complete: $counts"
    continue
  }
  lappend centres [list $group [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
}
puts "spares: [llength $centres] complete groups"

# CONNECTIONS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set tree_built [expr {[$block findInst clk_root_buffer] ne "NULL"}]
foreach group [dict keys $groups] {
  foreach inst [dict get $groups $group] {
    set kind [lindex [split [$inst getName] _] 2]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$kind eq "tie"} continue
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "[$inst getName]/$pin drives [$net getName]"
        }
      } elseif {$pin eq "CLK" && !$tree_built} {
        if {$net eq "NULL" || [$block findBTerm clk] ni [$net getBTerms]} {
          fail "[$inst getName]/CLK is not on clk before the tree stage"
        }
      } elseif {$pin eq "CLK"} {
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [clock_source $net] ne "clk"} {
          fail "[$inst getName]/CLK is not on a leaf net of clk"
        }
      } else {
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
          fail "[$inst getName]/$pin is not tied"
        }
      }
    }
  }
}

# COVERAGE
set plant [expr {[info exists ::env(CHECK_SPARES_PLANT)] && $::env(CHECK_SPARES_PLANT) eq "1"}]
proc nearest_group {x y} {
  set best {inf ""}
  foreach centre $::centres {
    lassign $centre group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < [lindex $best 0]} {
      set best [list $distance $group]
    }
  }
  return $best
}
if {$plant} {
  set core [$block getCoreArea]
  set furthest {-1 0 0}
  for {set x [$core xMin]} {$x < [$core xMax]} {incr x [dbu 1.0]} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y [dbu 1.0]} {
      set distance [lindex [nearest_group $x $y] 0]
      if {$distance > [lindex $furthest 0]} {
        set furthest [list $distance $x $y]
      }
    }
  }
  foreach site [slice_sites] {
    set planted [lindex $site 0]
    break
  }
  lassign $furthest - x y
  $planted setPlacementStatus PLACED
  $planted setLocation [expr {$x - [[$planted getMaster] getWidth] / 2}] [expr {$y - [[$planted getMaster] getHeight] / 2}]
  puts [format "spares: %s planted at (%.2f, %.2f), this session only" [$planted getName] [um $x] [um $y]]
}

set registers 0
set worst {-1 "" ""}
set beyond 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [nearest_group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
    distance group
  incr registers
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance [$inst getName] $group]
  }
  if {[um $distance] > $reach} {
    incr beyond
    if {$beyond <= 10} {
      fail [format "%s lies %.2f um from the nearest complete group, g%s" [$inst getName] [um $distance] $group]
    }
  }
}
if {$beyond > 10} {
  fail "[expr {$beyond - 10}] more registers beyond $reach um"
}
if {$registers == 0} {
  fail "no flip-flop or clock gate found"
}
lassign $worst distance name group
puts [format "coverage: %d flip-flops and clock gates, furthest %s at %.2f um from group %s, %d beyond %.1f um" \
  $registers $name [um $distance] $group $beyond $reach]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: spares"
