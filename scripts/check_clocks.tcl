source flow/lib.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_cts"}]
set work $build_dir/checks/clocks
set offset_limit 30.0
# Transition at TT: sign-off's 60 ps clock-pin bar on every input inside the trees (buffers and clock gates), and
# 10% under it at the register and macro clock pins.
set tree_slew_limit 60.0
set sink_slew_limit 54.0
file mkdir $work

# SESSIONS
# Each corner and mode is measured in an openroad session of its own, started here, which writes its figures
# to a file that this session reads back.
if {![info exists ::env(CHECK_CORNER)]} {
  if {![file exists $build_dir/$stage.odb]} {
    puts "FAIL: no database $build_dir/$stage.odb"
    exit 1
  }
  set results {}
  set failures {}
  foreach corner {slow typical fast} {
    foreach mode {func scan_shift} {
      set log $work/$stage.$corner.$mode.log
      set figures $work/$stage.$corner.$mode.figures
      file delete $figures
      if {[catch {
        exec env CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_STAGE=$stage \
          openroad -no_init -exit -threads $threads [info script] > $log 2>@1
      }] || ![file exists $figures]} {
        puts "$corner $mode: the session failed, see $log"
        puts [exec tail -5 $log]
        lappend failures "$corner $mode session"
        continue
      }
      set file [open $figures]
      dict set results $corner $mode [read $file]
      close $file
    }
  }
  if {[llength $failures]} {
    puts "FAIL: [join $failures {, }] did not finish"
    exit 1
  }

  set func [dict get $results slow func]
  puts "$stage: [dict get $func tree]"
  dict for {clock depth} [dict get $func levels] {
    puts "$clock: [lindex $depth 0] to [lindex $depth 1] cells from the port to a register clock pin"
  }
  puts ""

  # INSERTION DELAY AND SKEW
  puts [format "%-6s %-10s %-9s %9s %8s %8s %8s %8s" corner mode clock registers min mean max skew]
  foreach corner {slow typical fast} {
    foreach mode {func scan_shift} {
      foreach clock {clk axil_clk} {
        lassign [dict get $results $corner $mode latency $clock] count low mean high
        puts [format "%-6s %-10s %-9s %9d %8.1f %8.1f %8.1f %8.1f" $corner $mode $clock $count $low $mean $high \
          [expr {$high - $low}]]
      }
    }
  }
  puts "latency in ps, midway between early and late, at register clock pins; skew is max - min"
  puts ""

  # CROSSING REGISTERS
  puts [format "%-6s %-10s %14s %14s %8s %8s" corner mode "clk regs" "axil_clk regs" offset limit]
  foreach corner {slow fast} {
    foreach mode {func scan_shift} {
      lassign [dict get $results $corner $mode crossing] core_count core_mean register_count register_mean
      set offset [expr {$core_mean - $register_mean}]
      puts [format "%-6s %-10s %5d %8.1f %5d %8.1f %8.1f %8.1f" $corner $mode $core_count $core_mean $register_count \
        $register_mean $offset $offset_limit]
      if {$core_count == 0 || $register_count == 0} {
        lappend failures "no crossing register at $corner in $mode"
      } elseif {abs($offset) > $offset_limit} {
        lappend failures [format "trees %.1f ps apart at %s in %s" [expr {abs($offset)}] $corner $mode]
      }
    }
  }
  puts "mean latency of the registers that launch or capture paths with the other clock, offset clk - axil_clk"
  puts ""

  # MACRO CLOCK PINS
  puts [format "%-44s %-10s %14s %14s" macro mode "slow offset" "fast offset"]
  foreach macro [dict keys [dict get $func macros]] {
    foreach mode {func scan_shift} {
      set row [format "%-44s %-10s" $macro $mode]
      foreach corner {slow fast} {
        lassign [dict get $results $corner $mode macros $macro] latency count drivers
        if {$count == 0} {
          append row [format " %14s" "no driver"]
        } else {
          append row [format " %14.1f" [expr {$latency - $drivers}]]
        }
      }
      puts $row
    }
  }
  puts "macro clock pin latency minus the mean latency of the registers that drive its inputs"
  puts ""

  # CLOCK SLEW
  puts [format "%-6s %-10s %6s %8s %8s  %s" corner mode pins "worst" limit pin]
  foreach corner {slow typical fast} {
    foreach mode {func scan_shift} {
      lassign [dict get $results $corner $mode slew] count worst pin limit over
      puts [format "%-6s %-10s %6d %8.1f %8s  %s" $corner $mode $count $worst $limit $pin]
      if {$over > 0} {
        lappend failures "$over clock pins over $limit ps at $corner in $mode"
      }
    }
  }
  puts "slew in ps at every pin that a clock reaches"
  puts ""

  # TREE AND SINK TRANSITION AT TT
  puts [format "%-10s %-6s %6s %8s %6s %5s  %s" mode pins count worst limit over pin]
  foreach mode {func scan_shift} {
    foreach kind {tree sink} limit [list $tree_slew_limit $sink_slew_limit] {
      lassign [dict get $results typical $mode ${kind}_slew] count worst pin over
      set over 0
      foreach slew [dict get $results typical $mode ${kind}_slews] {
        if {$slew > $limit} {
          incr over
        }
      }
      puts [format "%-10s %-6s %6d %8.1f %6.1f %5d  %s" $mode $kind $count $worst $limit $over $pin]
      if {$count == 0} {
        lappend failures "no $kind clock pin found at typical in $mode"
      } elseif {$over > 0} {
        lappend failures "$over $kind clock pins over $limit ps at typical in $mode"
      }
    }
  }
  puts "transition in ps at typical: tree pins are the inputs of buffers and clock gates in a clock's network,"
  puts "sink pins the clock pins of registers and macros"
  if {[dict get $func slew_limit] eq "none"} {
    puts "the SDC sets no set_max_transition -clock_path, so only the worst slew is reported"
  }
  puts ""

  if {![dict get $func built]} {
    lappend failures "no clock tree in $stage, so the figures above are of unbuffered clock nets"
  }
  if {[llength $failures]} {
    puts "FAIL: [join $failures {, }]"
    exit 1
  }
  puts "PASS"
  exit 0
}

# ONE CORNER AND MODE
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set figures {}

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set_layer_parasitics
set ::SIGNOFF_MODE $mode
source $sdc_file

# A tree is built when buffers or inverters drive clock pins. Only then is the SDC read again with the tree, as
# the flow does after clock tree synthesis.
set clock_pins [lmap pin [get_pins -hierarchical *] { expr {[sta::is_clock $pin] ? $pin : [continue]} }]
set clock_buffers 0
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "output"} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    incr clock_buffers
  }
}
set built [expr {$clock_buffers > 0}]
if {$built} {
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  dict set figures tree "$clock_buffers buffers and inverters in the trees"
} else {
  dict set figures tree "no clock tree, since no buffer or inverter drives a clock pin"
}
dict set figures built $built

# LEVELS
# Buffers, inverters and clock gates from each clock port to the register clock pins, fewest and most.
foreach clock {clk axil_clk} {
  set depth 0
  set reached {}
  set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        set master [[$inst getMaster] getName]
        if {$output ne "NULL" && [regexp {^(BUF|INV|ICG|HB)} $master] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
          lappend reached $depth
        }
      }
    }
    set pending $next
    incr depth
  }
  dict set figures levels $clock [list [tcl::mathfunc::min {*}$reached] [tcl::mathfunc::max {*}$reached]]
}

# PLANTED DELAY
# CHECK_AXIL_DELAY=ps adds that much source latency to axil_clk in this session only, which must move the offset
# between the trees by as much.
if {[info exists ::env(CHECK_AXIL_DELAY)]} {
  set_clock_latency -source $::env(CHECK_AXIL_DELAY) [get_clocks axil_clk]
}

# PARASITICS
# Placement estimates, the global route's estimates on the global-route stage, or, where CHECK_SPEF names one, an
# extraction of a routed database.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {$stage eq "9_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# LATENCY, CROSSINGS AND MACROS
# In both modes, since the SDC holds no clock gate's test enable in scan shift.
set macros {}
foreach master $macro_masters {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    dict set macros [get_full_name $inst] $inst
  }
}
foreach clock {clk axil_clk} {
  set times {}
  foreach inst [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $inst]
    if {[dict exists $macros $name]} continue
    set pin [get_pins -of_objects $inst -filter "is_clock == 1"]
    set domain($name) $clock
    set register_cell($name) $inst
    set clock_pin($name) $pin
    lappend times [latency $pin]
  }
  if {![llength $times]} {
    error "no register on $clock"
  }
  dict set figures latency $clock [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
    [tcl::mathfunc::max {*}$times]]
}

# CROSSING REGISTERS
dict set figures crossing [crossing_latency [array get domain] [array get register_cell] [array get clock_pin]]

# MACRO CLOCK PINS
foreach macro [lsort -dictionary [dict keys $macros]] {
  set inst [dict get $macros $macro]
  set drivers {}
  foreach driver [get_fanin -to [data_pins $inst input] -startpoints_only -only_cells -flat -trace_arcs enabled] {
    set name [get_full_name $driver]
    if {[info exists clock_pin($name)]} {
      lappend drivers [latency $clock_pin($name)]
    }
  }
  set pin [get_pins -of_objects $inst -filter "is_clock == 1"]
  dict set figures macros $macro [list [latency $pin] [llength $drivers] [mean $drivers]]
}

# CLOCK SLEW
# At every pin that a clock reaches (buffers, gates, register and macro clock pins), held to the SDC's limit on
# clock paths where it sets one.
set limit none
set file [open $sdc_file]
set sdc [read $file]
close $file
foreach line [split $sdc \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    regexp {\s([0-9.]+)(\s|$)} $line -> limit
  }
}
dict set figures slew_limit $limit

set count 0
set worst 0.0
set worst_pin ""
set over 0
foreach pin $clock_pins {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "none" && $slew > $limit} {
    incr over
  }
}
dict set figures slew [list $count $worst $worst_pin $limit $over]

# Inputs of tree cells apart from the sinks' clock pins, each kind with its count, worst pin and every slew.
foreach kind {tree sink} {
  set slews($kind) {}
  set worst_of($kind) {0 0.0 ""}
}
foreach pin $clock_pins {
  if {[get_property $pin direction] ne "input"} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[regexp {^(BUF|INV|ICG|HB)} $master] ? "tree" : "sink"}]
  set slew [get_property $pin slew_max]
  lappend slews($kind) $slew
  lassign $worst_of($kind) count worst worst_pin
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  set worst_of($kind) [list [incr count] $worst $worst_pin]
}
foreach kind {tree sink} {
  dict set figures ${kind}_slew [concat $worst_of($kind) 0]
  dict set figures ${kind}_slews $slews($kind)
}

set file [open $work/$stage.$corner.$mode.figures w]
puts $file $figures
close $file
