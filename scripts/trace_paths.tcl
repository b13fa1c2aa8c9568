source flow/lib.tcl

# SETTINGS
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

set stage [setting CHECK_STAGE 6_final]
set spef [setting CHECK_SPEF ""]
set count [setting TRACE_COUNT 5]
set port_patterns [setting TRACE_PORTS ""]
set report [setting TRACE_REPORT $build_dir/trace_paths.rpt]

# Inputs
if {![string is integer -strict $count] || $count < 1} {
  fail "TRACE_COUNT is $count, not a whole number above 0"
}
foreach file [list $build_dir/$stage.odb {*}$spef] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# DATABASE
set ::SIGNOFF_MODE func
if {[catch {open_stage $stage} message]} {
  fail "cannot open $build_dir/$stage.odb: $message"
}

# Clock tree
set tree_drivers 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[$cell is_buffer] || [$cell is_inverter]} {
    incr tree_drivers
  }
}
if {$tree_drivers} {
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  set clocks "propagated through $tree_drivers tree buffers and inverters"
} else {
  set clocks "ideal, since no buffer or inverter drives a clock pin in $stage"
}

# PARASITICS
# A SPEF of another netlist reads without an error, so the count of drivers that it leaves bare must drop.
proc bare_drivers {} {
  sta::redirect_string_begin
  set failed [catch {report_parasitic_annotation} message]
  set text [sta::redirect_string_end]
  if {$failed || ![regexp {^Found (\d+) unannotated drivers\.\nFound \d+ partially unannotated drivers\.\n*$} $text -> count]} {
    fail "cannot read the parasitic annotation report: $message$text"
  }
  return $count
}

if {$spef eq ""} {
  estimate_parasitics -placement
  set parasitics "placement estimates, since CHECK_SPEF is not set"
} else {
  set drivers [bare_drivers]
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set bare [bare_drivers]
  if {$bare == $drivers} {
    fail "$spef annotates none of the $drivers drivers"
  }
  set parasitics "from $spef, which leaves $bare of $drivers drivers without"
}

# PATH DETAILS
proc ps {seconds} {
  sta::time_sta_ui $seconds
}

proc transition {mark} {
  expr {$mark eq "^" ? "rise" : "fall"}
}

proc fanout {pin} {
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return $loads
}

# Launching clock pin and edge
proc launch_arc {pin mark} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] ne "Reg Clk to Q"} continue
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq [transition $mark]} {
        return [list [$edge from_pin] [$arc from_edge_name]]
      }
    }
  }
  error "no clock to output arc ends at [get_full_name $pin] ([transition $mark])"
}

# Late latency and source edge
# The timer keeps propagated arrivals on ideal clocks too, so the caller takes an ideal clock's latency from the
# path end instead.
proc launch_latency {pin active clock} {
  set found [dict filter [::clock_arrival::edges [lindex [$pin vertices] 0] $active max] script {key time} {
    expr {[lindex $key 0] eq $clock}
  }]
  if {[dict size $found] != 1} {
    error "[dict size $found] late $clock arrivals at [get_full_name $pin] instead of one"
  }
  dict for {key time} $found {
    return [list [lindex $key 2] [ps $time]]
  }
}

# Stage rows as {instance master cell_delay wire_delay fanout slew}
# Point arrivals count from the launch edge within its clock's first period, so the path end's arrival gives the
# offset to report_checks' times. An input port's row holds its driving cell and net as the one arc that the timer
# computes, and counts with the wires.
proc describe_path {end} {
  set points [get_property $end points]
  set pins [lmap point $points { get_property $point pin }]
  set marks [lmap point $points { $point edge }]
  set times [lmap point $points { get_property $point arrival }]
  set arrival [ps [$end data_arrival_time]]
  set offset [expr {round(($arrival - [lindex $times end]) * 1e3) / 1e3}]
  set start [lindex $pins 0]
  set end_pin [$end pin]
  set port_start [$start is_top_level_port]
  set launch_clock [get_property $end startpoint_clock]
  set launch_latency [ps [$end source_clk_latency]]
  set source_edge rise
  if {$port_start} {
    set from_pin $start
  } else {
    lassign [launch_arc $start [lindex $marks 0]] from_pin active
    lassign [launch_latency $from_pin $active [get_name $launch_clock]] source_edge propagated_latency
    if {[$launch_clock is_propagated]} {
      set launch_latency $propagated_latency
    }
  }
  set launch_edge [expr {$offset + [ps [$launch_clock time $source_edge]]}]

  # Clock to output, or input delay
  set lead [expr {$offset + [lindex $times 0] - $launch_edge - $launch_latency}]

  set stages {}
  set previous ""
  foreach pin $pins mark $marks time $times {
    set slew [get_property $pin slew_max_[transition $mark]]
    if {$previous eq ""} {
      if {$port_start} {
        lappend stages [list [get_full_name $pin] "input port" 0.0 0.0 [fanout $pin] $slew]
      } else {
        set inst [$pin instance]
        lappend stages [list [get_full_name $inst] [get_property $inst ref_name] $lead 0.0 [fanout $pin] $slew]
      }
    } elseif {![$pin is_top_level_port] && ![$previous is_top_level_port] && [$pin instance] eq [$previous instance]} {
      set inst [$pin instance]
      lappend stages [list [get_full_name $inst] [get_property $inst ref_name] [expr {$time - $previous_time}] 0.0 \
        [fanout $pin] $slew]
    } else {
      lset stages end 3 [expr {[lindex $stages end 3] + $time - $previous_time}]
    }
    set previous $pin
    set previous_time $time
  }

  # Capture clock pin
  set capture_pin port
  if {![$end_pin is_top_level_port]} {
    set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
  }
  dict create from [get_full_name $from_pin] from_pin $from_pin to [get_full_name $end_pin] to_pin $end_pin \
    end_mark [$end end_transition] slack [get_property $end slack] required [ps [$end data_required_time]] \
    arrival $arrival launch_clock [get_name $launch_clock] launch_pin [expr {$port_start ? "port" : [get_full_name $from_pin]}] \
    launch_edge $launch_edge launch_latency $launch_latency input_delay [expr {$port_start ? $lead : 0.0}] \
    capture_clock [get_name [get_property $end endpoint_clock]] capture_pin $capture_pin \
    capture_latency [ps [$end target_clk_delay]] stages $stages
}

# Each search frees the path ends of the one before, so every path is described as soon as it is found.
proc find_paths {arguments} {
  lmap end [find_timing_paths -path_delay max -group_path_count $::count -endpoint_path_count 1 -sort_by_slack \
    {*}$arguments] { describe_path $end }
}

# WORST PATHS
if {$port_patterns eq ""} {
  set found [find_paths {}]
  set scope "all endpoints"
} else {
  set ports [get_ports -quiet $port_patterns]
  if {![llength $ports]} {
    fail "no port matches TRACE_PORTS $port_patterns"
  }
  set found {}
  foreach direction {input output} option {-from -to} {
    set selected [lmap port $ports { expr {[get_property $port direction] eq $direction ? $port : [continue]} }]
    if {[llength $selected]} {
      lappend found {*}[find_paths [list $option $selected]]
    }
  }
  set scope "the [llength $ports] ports matching $port_patterns"
}
# Worst first, one per endpoint
set paths {}
foreach entry [lsort -real -index 0 [lmap path $found { list [dict get $path slack] $path }]] {
  set path [lindex $entry 1]
  if {[dict get $path to] in [lmap kept $paths { dict get $kept to }]} continue
  lappend paths $path
}
set paths [lrange $paths 0 [expr {$count - 1}]]
if {![llength $paths]} {
  fail "no setup path found in $stage for $scope"
}

# FULL REPORTS
# report_checks searches the paths again, so each report must give the slack that the trace found.
set file [open $report w]
set index 0
foreach path $paths {
  incr index
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay max -from [dict get $path from_pin] -[transition [dict get $path end_mark]]_to \
      [dict get $path to_pin] -format full_clock_expanded -fields {input_pins slew cap fanout}
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "report_checks of path $index: $message"
  }
  puts $file "PATH $index\n$text"
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text]
  if {[llength $slacks] != 2 || abs([lindex $slacks 1] - [dict get $path slack]) > 0.01} {
    close $file
    fail "report_checks does not give path $index with slack [format %.2f [dict get $path slack]] ps, see $report"
  }
}
close $file

# SUMMARY
puts "trace_paths: $stage of $build_dir at the slow corner in the functional mode"
puts "parasitics $parasitics"
puts "clocks $clocks"
puts "[llength $paths] worst setup paths to or from $scope, one per endpoint, full reports in $report"
set index 0
foreach path $paths {
  incr index
  dict with path {}
  set latency_kind [expr {$tree_drivers ? "" : " ideal"}]

  # Delay sums
  set cells 0.0
  set wires 0.0
  set cell_count 0
  foreach row $stages {
    lassign $row name master cell wire
    if {$master ne "input port"} {
      incr cell_count
      set cells [expr {$cells + $cell}]
    }
    set wires [expr {$wires + $wire}]
  }
  puts ""
  puts [format "PATH %d  slack %.1f ps  required %.1f ps  arrival %.1f ps" $index $slack $required $arrival]
  puts "  start $from ($launch_clock)"
  puts "  end   $to ($capture_clock)"
  puts [format "  launch clock at %s  edge %.1f ps  latency %.1f ps%s  arrival %.1f ps" $launch_pin $launch_edge \
    $launch_latency $latency_kind [expr {$launch_edge + $launch_latency}]]
  puts [format "  capture clock at %s  latency %.1f ps%s  skew %.1f ps" $capture_pin $capture_latency $latency_kind \
    [expr {$capture_latency - $launch_latency}]]
  set input [expr {$launch_pin eq "port" ? [format "  input delay %.1f ps" $input_delay] : ""}]
  puts [format "  %d cell stages  cells %.1f ps  wires %.1f ps%s" $cell_count $cells $wires $input]

  # Stage table

  set name_width [tcl::mathfunc::max 8 {*}[lmap row $stages { string length [lindex $row 0] }]]
  set master_width [tcl::mathfunc::max 6 {*}[lmap row $stages { string length [lindex $row 1] }]]
  puts [format "  %-*s  %-*s %8s %8s %6s %8s" $name_width instance $master_width master cell wire fanout slew]
  foreach row $stages {
    lassign $row name master cell wire loads row_slew
    set cell [expr {$master eq "input port" ? "-" : [format %.1f $cell]}]
    puts [format "  %-*s  %-*s %8s %8.1f %6d %8.1f" $name_width $name $master_width $master $cell $wire $loads $row_slew]
  }
}
puts ""
puts "delays and slews in ps, each wire delay from a stage's output to the next stage's input"
