source flow/lib.tcl
source flow/backend_settings.tcl

# HAND-OFF FIGURES
# Two figures of the integration notes that the timing models cannot carry, measured on an outline's final database
# with the finishing stage's SPEF:
# - clock edge: how far a slower edge at the clock ports moves the mean clock arrival at the registers (midway
#   between early and late, as sign-off measures it), timed without the port drivers as the models are;
# - macro paths: whether the worst setup path (SS) or hold path (FF) of any data port passes a fakeram macro, whose
#   views are typical only, with the sign-off constraints in the functional mode.
# Each corner is measured in an openroad session of its own, started here, which writes its figures to a file that
# this session reads back. Any session that fails, or a figure file that is missing or unreadable, fails the report.
set work $build_dir/checks/handoff_figures
set edges {0 10 20 40}
file mkdir $work

if {![info exists ::env(FIGURE_CORNER)]} {
  foreach file [list $build_dir/6_final.odb $build_dir/11_finish.spef] {
    if {![file exists $file]} {
      puts "FAIL: no $file"
      exit 1
    }
  }
  set results {}
  foreach corner {slow fast} {
    set log $work/$corner.log
    set figures $work/$corner.figures
    file delete $figures
    if {[catch {
      exec env FIGURE_CORNER=$corner openroad -no_init -exit -threads $threads [info script] > $log 2>@1
    }] || ![file exists $figures]} {
      puts "FAIL: the $corner session failed, see $log"
      puts [exec tail -5 $log]
      exit 1
    }
    set file [open $figures]
    dict set results $corner [read $file]
    close $file
  }

  # CLOCK EDGE
  puts [format "%-10s %12s %12s %12s %12s" "clock edge" "SS clk" "SS axil_clk" "FF clk" "FF axil_clk"]
  foreach edge [lrange $edges 1 end] {
    set row [format "%-10s" "$edge ps"]
    foreach corner {slow fast} {
      foreach clock {clk axil_clk} {
        set means [dict get $results $corner edges $clock]
        append row [format " %12s" [format "%.1f ps" [expr {[dict get $means $edge] - [dict get $means 0]}]]]
      }
    }
    puts $row
  }
  puts "shift of the mean clock arrival at the registers against a 0 ps edge at the clock port"
  puts ""

  # MACRO PATHS
  foreach {corner check} {slow setup fast hold} {
    set paths [dict get $results $corner paths]
    foreach entry $paths {
      lassign $entry port macros
      if {[llength $macros]} {
        puts "$check at $corner, $port: the worst path passes [join $macros {, }]"
      }
    }
    puts "$check at $corner: [llength $paths] port paths, [llength [lsearch -all -index 1 -not $paths {}]] through a fakeram macro"
  }
  puts "handoff_figures: both corners measured"
  exit 0
}

# ONE CORNER
set corner $::env(FIGURE_CORNER)
read_corner_views $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/11_finish.spef

# Register clock pins of each clock, the mean of their arrival for each clock edge at the ports.
source flow/scripts/model_constraints.tcl
read_model_constraints
set registers [lsearch -all -inline -glob [lmap pin [get_pins -hierarchical */CLK] {
  string cat [get_property [$pin instance] ref_name] " " [get_full_name $pin]
}] SDF*]
set means {}
foreach edge $edges {
  set_input_transition $edge [get_ports {clk axil_clk}]
  sta::worst_slack_cmd max
  foreach clock {clk axil_clk} {
    set sum 0.0
    set count 0
    foreach register $registers {
      set pin [sta::find_pin [lindex $register 1]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrivals $clock $corner]} {
        set sum [expr {$sum + [dict get $arrivals $clock $corner]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no register of $clock at $corner"
    }
    dict set means $clock $edge [expr {$sum / $count * 1e12}]
  }
}

# The sign-off constraints for the port paths: setup at SS, hold at FF.
set ::SIGNOFF_MODE func
source $sdc_file
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set paths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk axil_clk} || [string match scan_* $name]} continue
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $direction $port -path_delay $path_delay -group_path_count 1]
  if {![llength $ends]} continue
  set macros {}
  foreach pin [[[lindex $ends 0] path] pins] {
    if {[$pin is_top_level_port]} continue
    set instance [$pin instance]
    if {[string match fakeram* [get_property $instance ref_name]]} {
      lappend macros [get_full_name $instance]
    }
  }
  lappend paths [list $name [lsort -unique $macros]]
}

set file [open $work/$corner.figures w]
puts $file [list edges $means paths $paths]
close $file
