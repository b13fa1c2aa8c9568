source flow/lib.tcl
source flow/backend_settings.tcl
suppress_message STA 1212

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set driver $::env(CHECK_DRIVER)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set extractions {slow SS fast FF}
if {![dict exists $extractions $corner] || $mode ni {func scan_shift} || $driver ni {stated ideal}} {
  error "CHECK_CORNER must be slow or fast, CHECK_MODE func or scan_shift and CHECK_DRIVER stated or ideal"
}
set spef $::env(CHECK_SIGNOFF)/parasitics/[dict get $extractions $corner].spef
set report [file join $::env(CHECK_REPORTS) input_hold_${corner}_${mode}_$driver.rpt]
foreach file [list $build_dir/$stage.odb $spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_corner_views $corner
read_db $build_dir/$stage.odb
read_spef $spef

# CONSTRAINTS
# The integration notes state a BUFx2_ASAP7_75t_L on both edges of every input, and the stated case puts it on each
# port that the SDC drives. The ideal case drops the SDC's driving cells, so that every input, the clock ports
# included, has a 0 ps edge and no driver delay. Both happen before the port budgets are measured, since their
# reference registers are picked from the trees as driven.
set stated_driver BUFx2_ASAP7_75t_L
set drivers {}
rename ::set_driving_cell ::set_driving_cell_of_sdc
proc ::set_driving_cell {args} {
  lappend ::drivers $args
  if {$::driver eq "stated"} {
    set_driving_cell_of_sdc -lib_cell $::stated_driver -pin Y [lindex $args end]
  }
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc_file
rename ::set_driving_cell {}
rename ::set_driving_cell_of_sdc ::set_driving_cell
if {![llength $drivers]} {
  error "the SDC gives the inputs no driving cell"
}
set label ideal
if {$driver eq "stated"} {
  set label $stated_driver
} else {
  set_input_transition 0 [all_inputs]
}

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets time the design while the SDC is read, and a net reduced then keeps that model through a later
# set_load, so the extraction is read again.
read_spef $spef

# The pins that share a net with a port or an instance pin.
proc connections {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    error "$name is not in the design"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Unused inputs and the tree's dummy loads drive nothing, so they carry no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> \
    count listed partial]} {
  error "unreadable parasitic annotation report: $annotation"
}
set listed [regexp -all -inline {\S+} $listed]
if {[llength $listed] != $count} {
  error "the parasitic annotation report lists [llength $listed] of $count unannotated drivers"
}
set bare 0
foreach name $listed {
  if {[connections $name] > 0} {
    puts "Error: $name drives a net without parasitics in $spef"
    incr bare
  }
}
if {$bare || $partial} {
  error "$bare driven nets without parasitics, $partial partly annotated"
}

# PORTS
# A data input held by case analysis or left unused has no path to time. Every other one must reach a hold or
# removal check.
set timed {}
set untimed {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    dict set untimed $name "constant in $mode"
  } elseif {[connections $name] == 0} {
    dict set untimed $name unused
  } else {
    dict set timed $name $port
  }
}

proc worst_hold {port} {
  set worst {}
  foreach end [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# HOLD
set failed 0
set results {}
set worst {}
dict for {name port} $timed {
  set found [worst_hold $port]
  dict set results $name $found
  if {![llength $found]} {
    puts "Error: $name has no timed hold path"
    set failed 1
    continue
  }
  if {[lindex $found 0] < 0} {
    set failed 1
  }
  if {![llength $worst] || [lindex $found 0] < [lindex $worst 1]} {
    set worst [list $name [lindex $found 0]]
  }
}

# REPORT
set file [open $report w]
puts $file [format "%-20s %10s  %s" port slack endpoint]
dict for {name found} $results {
  if {[llength $found]} {
    puts $file [format "%-20s %10.2f  %s" $name {*}$found]
  } else {
    puts $file [format "%-20s %10s" $name none]
  }
}
dict for {name reason} $untimed {
  puts $file [format "%-20s %10s  %s" $name - $reason]
}
close $file

if {[llength $worst]} {
  puts [format "input hold %-4s %-10s %-17s worst %-20s %8.2f ps" $corner $mode $label {*}$worst]
} else {
  puts [format "input hold %-4s %-10s %-17s no timed input" $corner $mode $label]
  set failed 1
}
if {$failed} {
  puts "input hold $corner $mode $driver: FAIL, see $report"
  exit 1
}
