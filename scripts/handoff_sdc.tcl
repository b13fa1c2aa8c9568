source flow/lib.tcl
source flow/backend_settings.tcl

set work $build_dir/handoff_sdc
set tolerance 0.1                   ;# ps
set port_groups {
  "tile stream"        {s_tile_*}
  "result stream"      {m_res_*}
  "register interface" {s_axil_* irq axil_rst_n}
  "core reset"         {rst_n}
  "scan"               {scan_*}
}

# SESSIONS
# Each mode and corner is timed in an openroad session of its own, started here, first with the project SDC and
# then with the hand-off SDC written from it. Sign-off times one corner a session too, and at_mean_arrival picks
# its reference register for the corners it sees.
if {![info exists ::env(HANDOFF_CORNER)]} {
  set script [info script]
  set modes [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {func scan_shift}}]
  file mkdir $work

  proc session {mode corner constraints role} {
    global work threads script
    set figures $work/$mode.$corner.$role.figures
    set log $work/$mode.$corner.$role.log
    file delete $figures
    if {[catch {
      exec env SIGNOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_CONSTRAINTS=$constraints HANDOFF_FIGURES=$figures \
        openroad -no_init -exit -threads $threads $script > $log 2>@1
    }] || ![file exists $figures]} {
      puts "FAIL: the $role session of $mode at $corner did not finish, see $log"
      puts [exec tail -5 $log]
      exit 1
    }
    set file [open $figures]
    set result [read $file]
    close $file
    return $result
  }

  # A line of write_sdc that ends in one port, and the same command for a list of ports. A bus whose bits all
  # share the command is written as name[*].
  proc port_command {line} {
    if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $line -> command port]} {
      return [list $line {}]
    }
    return [list $command $port]
  }

  proc port_list {names widths} {
    set buses {}
    foreach name $names {
      if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict incr buses $bus
      }
    }
    set listed {}
    foreach name $names {
      if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $buses $bus] == [dict get $widths $bus]} {
        set name "$bus\[*\]"
      }
      if {$name ni $listed} {
        lappend listed $name
      }
    }
    return "\[get_ports {[join $listed]}\]"
  }

  proc merge_ports {lines widths} {
    set commands {}
    foreach line $lines {
      lassign [port_command $line] command port
      dict lappend commands $command {*}$port
    }
    set merged {}
    dict for {command ports} $commands {
      if {[llength $ports]} {
        lappend merged "$command [port_list $ports $widths]"
      } else {
        lappend merged $command
      }
    }
    return $merged
  }

  # The lines of write_sdc other than comments, the design and the port delays, each once.
  proc constraint_lines {figures} {
    set lines {}
    foreach line [dict get $figures lines] {
      if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]
          || [regexp {^set_(input|output)_delay } $line]} continue
      dict set lines $line 1
    }
    return [dict keys $lines]
  }

  # The port delays of write_sdc as {port side} {direction clock flags value reference}.
  proc port_delays {figures} {
    set delays {}
    foreach line [dict get $figures lines] {
      if {![regexp {^set_(input|output)_delay } $line]} continue
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -clock_fall| -rise| -fall)*)(?: -(min|max))?(?: -add_delay)?(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
          $line -> direction value clock flags side reference port]} {
        error "unexpected port delay in write_sdc: $line"
      }
      set sides [expr {$side eq "" ? {max min} : $side}]
      foreach side $sides {
        if {[dict exists $delays [list $port $side]]} {
          error "$port has more than one $side delay, which the hand-off SDC does not resolve: $line"
        }
        dict set delays [list $port $side] [list $direction $clock [string trim $flags] $value $reference]
      }
    }
    return $delays
  }

  # A port delay counted from the clock port: the reference register's late arrival for -max, its early arrival
  # for -min, added to an input delay and taken from an output delay.
  proc resolve {figures side delay} {
    lassign $delay direction clock flags value reference
    if {$reference eq ""} {
      return $value
    }
    set arrival [dict get $figures arrivals $reference [expr {$side eq "max" ? "late" : "early"}]]
    return [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  }

  set failures {}
  foreach mode $modes {
    # PROJECT SDC
    foreach corner {slow fast} {
      set project($corner) [session $mode $corner project project]
    }
    set ports [dict get $project(slow) ports]
    set widths {}
    foreach port [dict keys $ports] {
      if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
        dict incr widths $bus
      }
    }

    set constraints [constraint_lines $project(slow)]
    if {[lsort $constraints] ne [lsort [constraint_lines $project(fast)]]} {
      puts "FAIL: $mode: write_sdc differs between the slow and fast sessions outside the port delays"
      exit 1
    }

    # HAND-OFF SDC
    # The maximum delays come from the slow session and the minimum delays from the fast one.
    set delays {}
    foreach corner {slow fast} side {max min} {
      dict for {key delay} [port_delays $project($corner)] {
        lassign $key port delay_side
        if {$delay_side ne $side} continue
        lassign $delay direction clock flags
        set value [format %.3f [resolve $project($corner) $side $delay]]
        set command "set_${direction}_delay -clock $clock[expr {$flags eq "" ? "" : " $flags"}] -$side $value"
        dict lappend delays $command $port
      }
    }

    set sections {
      CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
              set_propagated_clock set_clock_groups set_clock_sense}
      "CASE ANALYSIS" {set_case_analysis}
      "ON-CHIP VARIATION" {set_timing_derate}
      "DRIVERS AND LOADS" {set_driving_cell set_input_transition set_load set_fanout_load}
      "DESIGN RULES" {set_max_transition set_max_capacitance set_max_fanout}
    }
    set grouped {}
    set crossings {}
    foreach line $constraints {
      # Inter-clock uncertainty comes back for each pair of edges and goes out once where all four agree.
      if {[regexp {^set_clock_uncertainty -(rise|fall)_from (\[get_clocks \{[^\}]+\}\]) -(rise|fall)_to (\[get_clocks \{[^\}]+\}\])\s+-(setup|hold) (\S+)$} \
          $line -> from_edge from to_edge to check value]} {
        set key [list $from $to $check]
        if {![dict exists $crossings $key]} {
          dict lappend grouped CLOCKS [list crossing $key]
        }
        dict set crossings $key $from_edge,$to_edge $value
        continue
      }
      set section OTHER
      dict for {name commands} $sections {
        if {[lindex [split $line] 0] in $commands} {
          set section $name
        }
      }
      dict lappend grouped $section [list line $line]
    }

    set text {}
    lappend text "# Generated by scripts/handoff_sdc.tcl from $sdc_file; do not edit."
    lappend text "# $design in mode $mode, on the routed block ([file tail $build_dir/6_final.odb] with its extracted SPEF)."
    lappend text "# Times in ps, capacitances in fF."
    lappend text "#"
    lappend text "# The block's sign-off counts every port budget from the register nearest the mean clock arrival. Here"
    lappend text "# the port delays count from the clock ports, so each budget carries that register's clock arrival:"
    lappend text "# the late arrival at SS in every -max delay and the early arrival at FF in every -min delay. At other"
    lappend text "# corners the arrival differs, and these delays are pessimistic at the inputs and optimistic at the outputs."
    lappend text "#"
    lappend text [format "#   %-10s %-9s %8s  %s" clock arrival ps register]
    foreach corner {slow fast} side {late early} label {"SS late" "FF early"} {
      dict for {pin arrival} [dict get $project($corner) arrivals] {
        lappend text [format "#   %-10s %-9s %8.3f  %s" [dict get $arrival clock] $label [dict get $arrival $side] $pin]
      }
    }
    lappend text ""
    lappend text "set_units -time ps -capacitance fF"

    foreach section [concat [dict keys $sections] OTHER] {
      set lines {}
      foreach entry [expr {[dict exists $grouped $section] ? [dict get $grouped $section] : {}}] {
        lassign $entry kind line
        if {$kind eq "crossing"} {
          lassign $line from to check
          set edges [dict get $crossings $line]
          set values [lsort -unique [dict values $edges]]
          if {[dict size $edges] == 4 && [llength $values] == 1} {
            lappend lines "set_clock_uncertainty -from $from -to $to -$check [lindex $values 0]"
          } else {
            dict for {pair value} $edges {
              lassign [split $pair ,] from_edge to_edge
              lappend lines "set_clock_uncertainty -${from_edge}_from $from -${to_edge}_to $to -$check $value"
            }
          }
        } else {
          lappend lines $line
        }
      }
      if {[llength $lines]} {
        lappend text "" "# $section" {*}[merge_ports $lines $widths]
      }
      if {$section eq "DRIVERS AND LOADS"} {
        set port_lines {}
        foreach direction {input output} {
          dict for {command names} $delays {
            if {[string match "set_${direction}_delay *" $command]} {
              lappend port_lines "$command [port_list $names $widths]"
            }
          }
        }
        lappend text "" "# PORT DELAYS" {*}$port_lines
      }
    }

    # HANDOFF_EDIT, a regsub pattern and replacement, plants a fault in the written SDC to show that the
    # comparison fails.
    set text [join $text "\n"]
    if {[info exists ::env(HANDOFF_EDIT)]} {
      lassign $::env(HANDOFF_EDIT) pattern replacement
      puts "$mode: [regsub -all -line -- $pattern $text $replacement text] edits by HANDOFF_EDIT"
    }
    set handoff_sdc $work/${design}_$mode.sdc
    set file [open $handoff_sdc w]
    puts $file $text
    close $file

    # READ BACK
    foreach corner {slow fast} {
      set handoff($corner) [session $mode $corner [file normalize $handoff_sdc] handoff]
    }

    # COMPARISON
    # Timing figures at every port: arrival at an input, required time at an output, and the worst slack of the
    # paths that start or end there. Setup figures come from the slow sessions and hold figures from the fast ones.
    set figure_kinds {
      "input arrival"   input  arrival  slow max
      "input arrival"   input  arrival  fast min
      "output required" output required slow max
      "output required" output required fast min
      "setup slack"     any    slack    slow max
      "hold slack"      any    slack    fast min
    }
    set members {}
    dict for {port entry} $ports {
      if {[dict get $entry clock_source]} continue
      set found ""
      foreach {group patterns} $port_groups {
        foreach pattern $patterns {
          if {$found eq "" && [string match $pattern $port]} {
            set found $group
          }
        }
      }
      if {$found eq ""} {
        lappend failures "$mode: port $port is in no group"
        continue
      }
      dict lappend members $found $port
    }

    puts ""
    puts "$mode: hand-off SDC against the project SDC on the routed block (ps)"
    puts [format "%-19s %-16s %-6s %6s %7s %10s %10s %8s" group figure corner ports untimed project hand-off diff]
    foreach {group patterns} $port_groups {
      if {![dict exists $members $group]} continue
      foreach {label direction figure corner side} $figure_kinds {
        set count 0
        set untimed 0
        set worst -1.0
        set shown {}
        foreach port [dict get $members $group] {
          if {$direction ne "any" && [dict get $ports $port direction] ne $direction} continue
          set before [dict get $project($corner) ports $port $side $figure]
          set after [dict get $handoff($corner) ports $port $side $figure]
          if {$before eq "none" && $after eq "none"} {
            incr untimed
            continue
          }
          if {$before eq "none" || $after eq "none"} {
            lappend failures "$mode: $port $label at $corner is $before with the project SDC and $after with the hand-off SDC"
            continue
          }
          incr count
          set difference [expr {abs($after - $before)}]
          if {$figure eq "slack"} {
            if {![llength $shown] || $before < [lindex $shown 0]} {
              set shown [list $before $after]
            }
            set worst [expr {max($worst, $difference)}]
          } elseif {$difference > $worst} {
            set worst $difference
            set shown [list $before $after]
          }
        }
        if {$count == 0 && $untimed == 0} continue
        if {$count == 0} {
          puts [format "%-19s %-16s %-6s %6d %7d %10s %10s %8s" $group $label $corner 0 $untimed - - -]
          continue
        }
        lassign $shown before after
        puts [format "%-19s %-16s %-6s %6d %7d %10.3f %10.3f %8.3f" $group $label $corner $count $untimed \
          $before $after $worst]
        if {$worst > $tolerance} {
          lappend failures [format "%s: %s %s at %s differs by %.3f ps" $mode $group $label $corner $worst]
        }
      }
    }
    puts "untimed: ports without a path at that corner (unread inputs, tied outputs); their delays are compared as written below"

    # Port delays as written, for the untimed ports too.
    set written 0
    set worst 0.0
    foreach corner {slow fast} side {max min} {
      set before [port_delays $project($corner)]
      set after [port_delays $handoff($corner)]
      dict for {key delay} $before {
        if {[lindex $key 1] ne $side} continue
        if {![dict exists $after $key]} {
          lappend failures "$mode: the hand-off SDC has no $side delay on [lindex $key 0]"
          continue
        }
        set plain [dict get $after $key]
        if {[lindex $plain 4] ne "" || [lrange $plain 0 2] ne [lrange $delay 0 2]} {
          lappend failures "$mode: [lindex $key 0] $side delay reads back as {$plain} for {$delay}"
          continue
        }
        incr written
        set worst [expr {max($worst, abs([lindex $plain 3] - [resolve $project($corner) $side $delay]))}]
      }
      dict for {key delay} $after {
        if {[lindex $key 1] eq $side && ![dict exists $before $key]} {
          lappend failures "$mode: the hand-off SDC adds a $side delay on [lindex $key 0]"
        }
      }
    }
    puts [format "port delays as written: %d, worst difference %.4f ps" $written $worst]
    if {$worst > $tolerance} {
      lappend failures [format "%s: a port delay as written differs by %.4f ps" $mode $worst]
    }

    foreach corner {slow fast} {
      dict for {clock before} [dict get $project($corner) clocks] {
        if {![dict exists $handoff($corner) clocks $clock]} {
          lappend failures "$mode: clock $clock missing at $corner"
          continue
        }
        set after [dict get $handoff($corner) clocks $clock]
        set same [expr {[dict get $before sources] eq [dict get $after sources]
          && [dict get $before propagated] == [dict get $after propagated]
          && [llength [dict get $before waveform]] == [llength [dict get $after waveform]]}]
        foreach key {period waveform} {
          foreach value [dict get $before $key] other [dict get $after $key] {
            if {$other eq "" || abs($value - $other) > $tolerance} {
              set same 0
            }
          }
        }
        if {$corner eq "slow"} {
          puts [format "clock %-9s period %8.3f waveform {%s} on %s, %s: %s" $clock [dict get $after period] \
            [join [lmap edge [dict get $after waveform] {format %.3f $edge}]] [dict get $after sources] \
            [expr {[dict get $after propagated] ? "propagated" : "ideal"}] [expr {$same ? "same" : "DIFFERS"}]]
        }
        if {!$same} {
          lappend failures "$mode: clock $clock differs at $corner"
        }
      }
      if {[dict size [dict get $handoff($corner) clocks]] != [dict size [dict get $project($corner) clocks]]} {
        lappend failures "$mode: the hand-off SDC defines other clocks"
      }
    }

    # Everything else as the timer holds it: uncertainty, derates, case analysis, drivers and loads.
    set before [lsort $constraints]
    set after [lsort [constraint_lines $handoff(slow)]]
    set missing {}
    foreach line $before {
      if {$line ni $after} {
        lappend missing $line
      }
    }
    set added {}
    foreach line $after {
      if {$line ni $before} {
        lappend added $line
      }
    }
    puts "other constraints: [llength $before] lines as written by the timer, [llength $missing] missing, [llength $added] added"
    foreach line [lrange [concat $missing $added] 0 9] {
      puts "  [expr {$line in $missing ? "missing" : "added"}]: $line"
    }
    if {[llength $missing] || [llength $added]} {
      lappend failures "$mode: the hand-off SDC sets other constraints than the project SDC"
    }
  }

  puts ""
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL: $failure"
    }
    exit 1
  }

  # Only SDCs that read back the same reach the views.
  file mkdir $build_dir/views
  foreach mode $modes {
    file copy -force $work/${design}_$mode.sdc $build_dir/views/${design}_$mode.sdc
    puts "wrote $build_dir/views/${design}_$mode.sdc"
  }
  puts "PASS"
  exit 0
}

# ONE MODE AND CORNER
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set_layer_parasitics
read_spef $build_dir/views/$design.spef

set ::clock_tree_built 1
if {$constraints eq "project"} {
  source $sdc_file
} else {
  read_sdc $constraints
}

proc ps {time} {
  sta::time_sta_ui $time
}

# CONSTRAINTS AS THE TIMER HOLDS THEM
set written [file rootname $::env(HANDOFF_FIGURES)].sdc
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set lines [lmap line $lines { regsub -all {\s+} [string trim $line] " " }]

# REFERENCE REGISTERS
set arrivals {}
foreach line $lines {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} continue
  if {[dict exists $arrivals $name]} continue
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    error "reference pin $name matches [llength $pins] pins"
  }
  set vertex [lindex [[lindex $pins 0] vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    error "no clock arrival at the reference pin $name"
  }
  dict set arrivals $name [list clock $clock late [ps [$late arrival]] early [ps [$early arrival]]]
}

# CLOCKS
set clocks {}
set clock_sources {}
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  lappend clock_sources {*}$sources
  dict set clocks [get_name $clock] [list period [get_property $clock period] \
    waveform [lmap edge [$clock waveform] { ps $edge }] sources $sources propagated [get_property $clock is_propagated]]
}

# PORTS
set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} continue
  set name [get_full_name $port]
  set entry [list direction [get_property $port direction] clock_source [expr {$name in $clock_sources}]]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach side {max min} {
    set arrival none
    set required none
    set slack none
    set path [sta::vertex_worst_arrival_path $vertex $side]
    if {$path ne "NULL"} {
      set arrival [ps [$path arrival]]
    }
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $through $port -path_delay $side -group_path_count 1] {
      if {$slack eq "none" || [ps [$end slack]] < $slack} {
        set slack [ps [$end slack]]
        set required [ps [$end data_required_time]]
      }
    }
    dict set entry $side [list arrival $arrival required $required slack $slack]
  }
  dict set ports $name $entry
}

set file [open $::env(HANDOFF_FIGURES) w]
puts $file [list corner $corner lines $lines arrivals $arrivals clocks $clocks ports $ports]
close $file
