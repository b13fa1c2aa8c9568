source flow/lib.tcl

# CHECK_MODE is the view of the SDC: flow (the default), with scan_en free, which also judges the macros and
# supplies, or one of sign-off's modes, func or scan_shift, with its case analysis.
read_slow_views
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_global_place"}]
set view [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]
if {$view ni {flow func scan_shift}} {
  error "CHECK_MODE must be flow, func or scan_shift"
}
if {$view ne "flow"} {
  set ::SIGNOFF_MODE $view
}

# CHECK_SDC=file reads that SDC in place of the project's, to show the check failing on a bad one.
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
read_db $build_dir/$stage.odb
set_layer_parasitics
set failures {}

proc end_checks {failures} {
  foreach failure $failures {
    puts "FAIL $::view: $failure"
  }
  if {[llength $failures]} {
    puts "ci_checks $::stage $::view: [llength $failures] failures"
    exit 1
  }
  puts "ci_checks $::stage $::view: clean"
  exit 0
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC must find something, so each one is counted while the file is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    set found [checked_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
source $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# check_setup warns of every register clock pin that no clock reaches and of every endpoint without a check.
estimate_parasitics -placement
set report $build_dir/ci_check_setup.$stage.$view.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
  if {[string match Warning* $line] || [string match Error* $line]} {
    lappend failures "check_setup: $line"
  }
}

set report $build_dir/ci_unconstrained.$stage.$view.rpt
report_checks -unconstrained -format end -group_path_count 1000 > $report
set file [open $report]
set unconstrained [regexp -all -line {\(unconstrained\)\s*$} [read $file]]
close $file
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained paths"
}

if {$view ne "flow"} {
  end_checks $failures
}

# MACROS
# Inside the core, on the manufacturing grid, the site grid and the rows, and clear of one another.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros [macro_insts]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set another [$other getBBox]
    if {[$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] &&
        [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Globally placed cells are not on their rails yet, so the grid is judged as drawn, and every supply pin by its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins on no net"
}

end_checks $failures
