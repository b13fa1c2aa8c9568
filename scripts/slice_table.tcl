source flow/lib.tcl

# DATABASE
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "6_final"}]
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database

# LANE REGISTERS
# Each lane register bit as {x y} of its lower-left corner, by lane and register, matched as slice_sites matches
# them. Only those that slice_stages names are slice registers.
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*\.)(l\d+_[a-z_]+)\\\[\d+\\\]_reg$} [$inst getName] -> lane register]} continue
  set box [$inst getBBox]
  lappend corners($lane,$register) [list [$box xMin] [$box yMin]]
}
set lanes [lsort -dictionary -unique [lmap key [array names corners] { lindex [split $key ,] 0 }]]
if {![llength $lanes]} {
  puts "FAIL: no slice register in $database"
  exit 1
}

# COLUMNS
# A column takes the registers of one entry of slice_stages in every lane, listed from the south by where each one
# starts. The lanes must agree on that order, on the count and on the x.
set failures {}
set rows {}
set total 0
set previous_stage ""
foreach column $slice_stages {
  set stage_number [regsub {^l(\d+)_.*} [lindex $column 0] {\1}]
  set label [expr {$stage_number eq $previous_stage ? "\\" : "L$stage_number"}]
  set previous_stage $stage_number
  set xs {}
  set counts {}
  set orders {}
  foreach lane $lanes {
    set starts {}
    set count 0
    foreach register $column {
      if {![info exists corners($lane,$register)]} {
        lappend failures "$lane$register not found"
        continue
      }
      set sites $corners($lane,$register)
      set start [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 1 }]]
      incr count [llength $sites]
      lappend xs {*}[lmap site $sites { lindex $site 0 }]
      lappend starts [list $register $start]
      set bottom($lane) [expr {[info exists bottom($lane)] ? min($bottom($lane), $start) : $start}]
    }
    lappend counts $count
    incr total $count
    lappend orders [lmap start [lsort -integer -index 1 $starts] { lindex $start 0 }]
  }

  set xs [lsort -unique -integer $xs]
  if {![llength $xs]} continue
  if {[llength $xs] > 1} {
    lappend failures "column $label of [join $column {, }] spreads over x [join [lmap x $xs { format %.3f [um $x] }] {, }] um"
  }
  if {[llength [lsort -unique $counts]] > 1} {
    lappend failures "column $label of [join $column {, }] holds [join $counts { and }] registers in its lanes"
  }
  if {[llength [lsort -unique $orders]] > 1} {
    lappend failures "column $label of [join $column {, }] stacks its registers in another order in each lane"
  }
  lappend rows [list $label [join [lindex $orders 0] {, }] [lindex $counts 0] [format %.3f [um [lindex $xs 0]]]]
}
# Checks
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}

# TABLE
# As in the integration notes, the first column is headed Column where a stage splits into continuation rows, and
# the register list is at least as wide as the notes set it.
set headings [list [expr {"\\" in [lmap row $rows { lindex $row 0 }] ? "Column" : "Stage"}] \
  "Registers, from the south" "Per lane" "x (um)"]

# Widths
set widths {}
foreach heading $headings minimum {0 62 10 10} index {0 1 2 3} {
  lappend widths [tcl::mathfunc::max $minimum [string length $heading] \
    {*}[lmap row $rows { string length [lindex $row $index] }]]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {widths cells} {
  string trimright [join [lmap width $widths cell $cells { format %-*s $width $cell }] "  "]
}

# Output
puts "slice_table: from $database"
puts ""
puts $rule
puts [table_line $widths $headings]
puts $rule
foreach row $rows {
  puts [table_line $widths $row]
}
puts $rule
puts ""

# LANES
proc thousands {count} {
  regsub -all {\d(?=(\d{3})+$)} $count {&,}
}

set index 0
foreach lane $lanes {
  puts [format "lane %d (%s) starts at y %.3f um" $index [string trimright [string map {\\ {}} $lane] .] [um $bottom($lane)]]
  incr index
}
puts "[thousands $total] registers in [llength $lanes] lanes"
