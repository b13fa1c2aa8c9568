#!/usr/bin/env tclsh
package require json

proc fail {message} {
  puts stderr "power_report: $message"
  exit 1
}

proc read_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc number {value where} {
  if {![string is double -strict $value]} {
    fail "$where: not a number: '$value'"
  }
  return $value
}

if {[llength $argv] != 1} {
  fail "usage: power_report.tcl SIGNOFF_FOLDER (for example build/signoff/kohuhu_ref)"
}
set folder [lindex $argv 0]

# SIGN-OFF FIGURES
if {[catch {json::json2dict [read_file $folder/report.json]} report]} {
  fail "$folder/report.json: $report"
}
if {![dict exists $report figures]} {
  fail "$folder/report.json: no figures"
}
set figures [dict get $report figures]
foreach key {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw leakage_power_mw
    internal_power_mw switching_power_mw} {
  if {![dict exists $figures $key]} {
    fail "$folder/report.json: no figure $key"
  }
  set figure($key) [number [dict get $figures $key] "$folder/report.json $key"]
}

# Sign-off adds a fixed power for each macro on top of its Liberty power (specification, Power), and
# instances.tsv holds the Liberty part only.
set fixed_macro_mw {fakeram_256x64 1.5 fakeram7_64x256 2.0}

# CLOCK DRIVERS
# Repair can leave a buffer with a generic name (wireN) on a clock net. Sign-off's clock list names every cell
# that drives a clock, so that list catches what the name patterns miss.
set clock_patterns {clkbuf_* clkload* delaybuf_* macro_clock* gate_clock_* clk_ungated_* axil_clk_ungated_*
  channel_clock_* leaf_clock_* axil_clk_delay_* port_clock_buffer* clock_reach_*}
set clock_listed {}
foreach line [split [read_file $folder/power/clocks.log] \n] {
  if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
    dict set clock_listed $name 1
  }
}
if {![dict size $clock_listed]} {
  fail "$folder/power/clocks.log: no GROUP clock line"
}

proc kind {name cell} {
  if {[string match spare_* $name]} {
    return [expr {[regexp {^SDF} $cell] ? "spare_flops" : "spares"}]
  }
  if {[string match fakeram* $cell]} {
    return macros
  }
  if {[string match ICG* $cell]} {
    return gates
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    return registers
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    return physical
  }
  set buffer [regexp {^(BUF|INV|CKINV|HB)} $cell]
  foreach pattern $::clock_patterns {
    if {[string match $pattern $name]} {
      return clock
    }
  }
  if {$buffer && [dict exists $::clock_listed $name]} {
    return clock
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {[regexp {^(input\d|output\d|scan_out_buffer_|port_buffer_)} $name]} {
    return ports
  }
  # Synthesis names its cells _N_, so a buffer with any other name was added by layout.
  if {$buffer && ![regexp {^_\d+_$} $name]} {
    return repair
  }
  return logic
}

proc unit {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return "(top level)"
  }
  string range $name 0 [expr {$dot - 1}]
}

# INSTANCES
set path $folder/power/instances.tsv
set lines [split [read_file $path] \n]
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  fail "$path: unexpected header '[lindex $lines 0]'"
}
set kinds {macros clock gates registers spare_flops hold repair ports logic spares physical}
foreach kind $kinds {
  set count($kind) 0
  foreach part {internal switching leakage total} {
    set sum($kind,$part) 0.0
  }
}
set units {}
set unit_power {}
set seen {}
set total 0.0
set fixed 0.0
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    fail "$path line $number: [llength $fields] fields, 6 expected: '$line'"
  }
  lassign $fields name cell internal switching leakage power
  set where "$path line $number"
  foreach value [list $internal $switching $leakage $power] {
    number $value $where
  }
  # The timer keeps power in single precision, so the parts agree with the total to about 1e-7.
  if {abs($internal + $switching + $leakage - $power) > 1e-6 * abs($power) + 1e-18} {
    fail "$where: total $power is not the sum of its parts"
  }
  if {[dict exists $seen $name]} {
    fail "$where: instance $name listed twice"
  }
  dict set seen $name 1

  set kind [kind $name $cell]
  incr count($kind)
  foreach part {internal switching leakage total} value [list $internal $switching $leakage $power] {
    set sum($kind,$part) [expr {$sum($kind,$part) + $value}]
  }
  set total [expr {$total + $power}]

  if {$kind eq "macros"} {
    if {![dict exists $fixed_macro_mw $cell]} {
      fail "$where: no fixed power known for macro $cell"
    }
    set fixed [expr {$fixed + [dict get $fixed_macro_mw $cell]}]
  }
  if {$kind in {registers gates}} {
    set key [list [unit $name] $kind]
    dict incr units $key
    if {![dict exists $unit_power $key]} {
      dict set unit_power $key 0.0
    }
    dict set unit_power $key [expr {[dict get $unit_power $key] + $power}]
  }
}
if {$number < 2} {
  fail "$path: no instance"
}

# CROSS-CHECKS
# Fill and decap carry no power, so only the layout's component count shows a file cut short among them.
set def_path $folder/layout/final.def
if {![file readable $def_path]} {
  fail "cannot read $def_path"
}
set channel [open $def_path]
set components ""
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} break
}
close $channel
if {$components eq ""} {
  fail "$def_path: no COMPONENTS line"
}
if {$components != $number - 1} {
  fail "$path lists [expr {$number - 1}] instances, the layout has $components"
}

# The file is complete only if its parts add up to sign-off's own internal, switching and leakage figures.
foreach part {internal switching leakage} {
  set part_sum 0.0
  foreach kind $kinds {
    set part_sum [expr {$part_sum + $sum($kind,$part)}]
  }
  if {abs($part_sum * 1e3 - $figure(${part}_power_mw)) > 1e-6} {
    fail [format "%s: %s power sums to %.6f mW, report.json gives %.6f mW" $path $part [expr {$part_sum * 1e3}] \
      $figure(${part}_power_mw)]
  }
}
set kind_sum 0.0
foreach kind $kinds {
  set kind_sum [expr {$kind_sum + $sum($kind,total)}]
}
if {abs($kind_sum - $total) > 1e-12} {
  fail "the kinds sum to $kind_sum W, instances.tsv to $total W"
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# SIGN-OFF GROUPS
puts "Power of $folder (TT, workload activity), mW"
puts ""
puts "Sign-off groups (report.json)"
set group_sum 0.0
foreach {key label} {macro_power_mw "macros, with the fixed addition" clock_power_mw "clock network"
    sequential_power_mw registers combinational_power_mw combinational} {
  puts [format "  %-36s %9.3f" $label $figure($key)]
  set group_sum [expr {$group_sum + $figure($key)}]
}
puts [format "  %-36s %9.3f" "sum of the groups" $group_sum]
puts [format "  %-36s %9.3f" "total (power_mw)" $figure(power_mw)]
puts [format "  %-36s %9.3f" "leakage, within the groups" $figure(leakage_power_mw)]
puts [format "  %-36s %9.3f" "internal" $figure(internal_power_mw)]
puts [format "  %-36s %9.3f" "switching" $figure(switching_power_mw)]
puts ""

# BY KIND OF CELL
set labels {
  macros    "macros (Liberty part)"
  clock     "clock tree buffers and inverters"
  gates     "clock gates"
  registers "registers"
  spare_flops "spare flops"
  hold      "hold buffers"
  repair    "other repair buffers"
  ports     "port buffers"
  logic     "combinational logic"
  spares    "spare logic cells and ties"
  physical  "fill, decap and taps"
}
puts "Cells by kind (instances.tsv)"
puts [format "  %-36s %6s %9s %9s %9s %9s" kind cells internal switching leakage total]
foreach kind $kinds {
  puts [format "  %-36s %6d %9s %9s %9s %9s" [dict get $labels $kind] $count($kind) [mw $sum($kind,internal)] \
    [mw $sum($kind,switching)] [mw $sum($kind,leakage)] [mw $sum($kind,total)]]
}
set blank [format "%9s %9s %9s" "" "" ""]
puts [format "  %-36s %6d %s %9s" "sum of the kinds" [expr {$number - 1}] $blank [mw $kind_sum]]
puts [format "  %-36s %6s %s %9s" "instances.tsv total" "" $blank [mw $total]]
puts [format "  %-36s %6s %s %9.3f" "fixed macro power (specification)" "" $blank $fixed]
puts [format "  %-36s %6s %s %9.3f" "total with the fixed macro power" "" $blank [expr {$total * 1e3 + $fixed}]]
puts ""

# KINDS AGAINST THE GROUPS
puts "Kinds against sign-off's groups"
puts [format "  %-36s %9s %9s %9s" group kinds report difference]
foreach {key members} {
  macro_power_mw         {macros}
  clock_power_mw         {clock gates}
  sequential_power_mw    {registers spare_flops}
  combinational_power_mw {hold repair ports logic spares physical}
} {
  set power [expr {$key eq "macro_power_mw" ? $fixed : 0.0}]
  foreach kind $members {
    set power [expr {$power + $sum($kind,total) * 1e3}]
  }
  set difference [expr {$power - $figure($key)}]
  if {abs($difference) < 0.0005} {
    set difference 0.0
  }
  puts [format "  %-36s %9.3f %9.3f %9.3f" $key $power $figure($key) $difference]
}
puts ""

# BY UNIT
puts "Registers and clock gates by unit (instances.tsv)"
puts [format "  %-20s %9s %9s %9s %9s %9s" unit registers mW gates mW "total mW"]
set names [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]]
set totals {registers 0 gates 0}
set register_sum 0.0
set gate_sum 0.0
foreach name [lsort -dictionary $names] {
  set row {}
  set row_power 0.0
  foreach kind {registers gates} {
    set key [list $name $kind]
    set cells [expr {[dict exists $units $key] ? [dict get $units $key] : 0}]
    set power [expr {[dict exists $unit_power $key] ? [dict get $unit_power $key] : 0.0}]
    lappend row $cells [mw $power]
    set row_power [expr {$row_power + $power}]
    dict incr totals $kind $cells
    if {$kind eq "registers"} {
      set register_sum [expr {$register_sum + $power}]
    } else {
      set gate_sum [expr {$gate_sum + $power}]
    }
  }
  puts [format "  %-20s %9d %9s %9d %9s %9s" $name {*}$row [mw $row_power]]
}
puts [format "  %-20s %9d %9s %9d %9s %9s" "sum of the units" [dict get $totals registers] [mw $register_sum] \
  [dict get $totals gates] [mw $gate_sum] [mw [expr {$register_sum + $gate_sum}]]]
if {[dict get $totals registers] != $count(registers) || [dict get $totals gates] != $count(gates) ||
    abs($register_sum - $sum(registers,total)) > 1e-12 || abs($gate_sum - $sum(gates,total)) > 1e-12} {
  fail "the units do not add up to the registers and clock gates"
}
