source flow/lib.tcl
source flow/backend_settings.tcl

# One corner a session: with several loaded, a timing model mixes their clock-to-output delays.
set corner $::env(VIEW_CORNER)
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set_layer_parasitics

# Extraction annotates the database only, so the timer reads the SPEF back. Extraction has one rule set, so the
# SPEF is the same at every corner.
file mkdir $build_dir/views
set spef $build_dir/views/$design.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# CONSTRAINTS
source flow/scripts/model_constraints.tcl
read_model_constraints

# REFERENCE REGISTERS
# Port budgets count from the register nearest the mean clock arrival. Its arrival after the clock port in this
# session, without the port drivers as in the timing model, places the budgets against the model's arcs.
set file [open $build_dir/views/${design}_$corner.arrival w]
foreach clock [all_clocks] {
  set reference [dict get [lrange [at_mean_arrival [get_name $clock]] 2 end] -reference_pin]
  set vertex [lindex [$reference vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  puts $file [format "%s %s %.3f %.3f" [get_name $clock] [get_full_name $reference] \
    [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}
close $file

# MODEL OUTLINE
# write_timing_model gives the pins, buses, capacitances and the clock of every arc. It times the arcs without
# the SDC's derates and gives an output one delay for both setup and hold, so every value is measured again below.
set outline $build_dir/views/${design}_$corner.outline.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $outline
set file [open $outline]
set outline_text [read $file]
close $file
file delete $outline

set arc_clocks {}
foreach {match pin body} [regexp -all -inline {pin\("([^"]+)"\) \{((?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*)\}} $outline_text] {
  foreach {match clock type} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (\w+);} $body] {
    if {$type ni {setup_rising hold_rising rising_edge}} {
      error "$pin has a $type arc, which these views do not write"
    }
    if {[dict exists $arc_clocks $pin] && [dict get $arc_clocks $pin] ne $clock} {
      error "$pin has arcs on [dict get $arc_clocks $pin] and $clock, which these views do not write"
    }
    dict set arc_clocks $pin $clock
  }
}

set load_index {}
foreach {match values} [regexp -all -inline {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $outline_text] {
  lappend load_index {*}[split [string map {" " ""} $values] ,]
}

# ARC CONDITIONS
# Clock uncertainty stays out of the arcs, because the parent applies its own. Input pins are timed at each
# transition of the table index, the clock ports at 0 ps as in the parent's ideal clock edge.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach other [all_clocks] {
    if {$other ne $clock} {
      set_clock_uncertainty -from $clock -to $other -setup 0
      set_clock_uncertainty -from $clock -to $other -hold 0
    }
  }
}
set transition_index {0 5 10 20 40 80 160}

set inputs {}
set outputs {}
set loads {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $arc_clocks $name]} continue
  set clock [get_clocks [dict get $arc_clocks $name]]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
    set_input_delay 0 -clock $clock $port
  } else {
    lappend outputs $port
    lappend loads [dict get $port_loads $name]
  }
}
set load_index [lsort -real -unique [concat $load_index $loads]]

proc ps {time} {
  sta::time_sta_ui $time
}

# SETUP AND HOLD
# Each input is launched at the clock port's rising edge, so its setup arc is the period less its slack and its
# hold arc the negative hold slack.
set constraints {}
foreach transition $transition_index {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set period [get_property [get_clocks [dict get $arc_clocks $name]] period]
    foreach rf {rise fall} {
      dict lappend constraints [list $name setup $rf] [expr {$period - [get_property $port slack_max_$rf]}]
      dict lappend constraints [list $name hold $rf] [expr {-[get_property $port slack_min_$rf]}]
    }
  }
}
set_input_transition 0 $inputs

# CLOCK TO OUTPUT
# The timer keeps the parasitics it reduced with the earlier load, so the output nets' part of the SPEF is read
# again after each load.
proc output_spef {spef nets subset} {
  set file [open $spef]
  set text [read $file]
  close $file
  set map_start [string first "\n*NAME_MAP" $text]
  set ports_start [string first "\n*PORTS" $text]
  set nets_start [string first "\n*D_NET" $text]
  set map [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text $map_start $ports_start]]
  set ids {}
  foreach {line id name} $map {
    dict set ids $name $id
  }
  set blocks {}
  foreach net $nets {
    set start [string first "\n*D_NET *[dict get $ids $net] " $text $nets_start]
    set end [string first "\n*END" $text $start]
    if {$start < 0 || $end < 0} {
      error "$spef has no parasitics for $net"
    }
    lappend blocks [string range $text [expr {$start + 1}] [expr {$end + 4}]]
  }
  set used {}
  foreach id [regexp -all -inline {\*\d+} [join $blocks]] {
    dict set used [string range $id 1 end] 1
  }
  set file [open $subset w]
  puts $file [string range $text 0 $map_start]
  puts $file "*NAME_MAP"
  foreach {line id name} $map {
    if {[dict exists $used $id]} {
      puts $file $line
    }
  }
  puts $file [string range $text [expr {$ports_start + 1}] $nets_start]
  puts $file [join $blocks "\n\n"]
  close $file
}

set output_nets [lsort -unique [lmap port $outputs { [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName }]]
set subset $build_dir/views/${design}_$corner.outputs.spef
output_spef $spef $output_nets $subset
set delays {}
foreach load $load_index {
  set_load $load $outputs
  read_spef $subset
  sta::worst_slack_cmd max
  foreach port $outputs {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        if {$path eq "NULL"} {
          error "no clock-to-output path to [get_full_name $port]"
        }
        dict lappend delays [list [get_full_name $port] $side $rf delay] [ps [$path arrival]]
        dict lappend delays [list [get_full_name $port] $side $rf slew] [get_property $port slew_${side}_$rf]
      }
    }
  }
}
file delete $subset

# CLOCK TREE PATHS
# The earliest and latest arrival at a register's clock pin, for the parent's tree.
set tree {}
dict for {clock pins} [::clock_arrival::latencies] {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  foreach rf {rise fall} edge [[sta::find_clock $clock] waveform] {
    set early ""
    set late ""
    foreach pin [dict keys $pins] {
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
      if {$path ne "NULL"} {
        set time [expr {[$path arrival] - $edge}]
        set early [expr {$early eq "" ? $time : min($early, $time)}]
      }
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf max]
      if {$path ne "NULL"} {
        set time [expr {[$path arrival] - $edge}]
        set late [expr {$late eq "" ? $time : max($late, $time)}]
      }
    }
    dict set tree $source min $rf [ps $early]
    dict set tree $source max $rf [ps $late]
  }
}

# LIBERTY
proc values {numbers} {
  join [lmap number $numbers { format %.5f $number }] ", "
}

proc timing_groups {name side} {
  global constraints delays tree arc_clocks
  set lines {}
  if {[dict exists $tree $name]} {
    foreach path {min max} {
      lappend lines "      timing() {" "        timing_sense : positive_unate;" \
        "        timing_type : ${path}_clock_tree_path;"
      foreach rf {rise fall} {
        lappend lines "        cell_$rf\(scalar) {" "          values(\"[values [dict get $tree $name $path $rf]]\");" \
          "        }"
      }
      lappend lines "      }"
    }
  }
  if {[dict exists $constraints [list $name setup rise]]} {
    foreach check {hold setup} {
      lappend lines "      timing() {" "        related_pin : \"[dict get $arc_clocks $name]\";" \
        "        timing_type : ${check}_rising;"
      foreach rf {rise fall} {
        lappend lines "        ${rf}_constraint(input_transition) {" \
          "          values(\"[values [dict get $constraints [list $name $check $rf]]]\");" "        }"
      }
      lappend lines "      }"
    }
  }
  if {[dict exists $delays [list $name $side rise delay]]} {
    lappend lines "      timing() {" "        related_pin : \"[dict get $arc_clocks $name]\";" \
      "        timing_type : rising_edge;"
    foreach rf {rise fall} {
      lappend lines "        cell_$rf\(output_load) {" \
        "          values(\"[values [dict get $delays [list $name $side $rf delay]]]\");" "        }" \
        "        ${rf}_transition(output_load) {" \
        "          values(\"[values [dict get $delays [list $name $side $rf slew]]]\");" "        }"
    }
    lappend lines "      }"
  }
  return $lines
}

# The outline's pins and buses with the measured arcs. The late view holds the latest clock-to-output delays and
# the early view the earliest; the parent reads the early view for hold with read_liberty -min.
foreach side {max min} suffix {"" _early} {
  set lines {}
  set pin ""
  set skip 0
  set templates_written 0
  foreach line [split [string trimright $outline_text] "\n"] {
    if {$skip} {
      incr skip [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
      continue
    }
    if {[regexp {^\s*(timing\(\)|lu_table_template\(\w+\)) \{} $line -> group]} {
      set skip 1
      if {[string match lu_table_template* $group] && !$templates_written} {
        lappend lines "  lu_table_template(input_transition) {" "    variable_1 : constrained_pin_transition;" \
          "    index_1(\"[values $transition_index]\");" "  }" \
          "  lu_table_template(output_load) {" "    variable_1 : total_output_net_capacitance;" \
          "    index_1(\"[values $load_index]\");" "  }"
        set templates_written 1
      }
      continue
    }
    if {[regexp {^library \(} $line]} {
      set line "library (${design}_$corner$suffix) \{"
    }
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*capacitance : } $line]} {
      lappend lines {*}[timing_groups $pin $side]
      set pin ""
    }
  }
  set file [open $build_dir/views/${design}_$corner$suffix.lib w]
  puts $file [join $lines "\n"]
  close $file
}

# Layout views do not depend on the corner and come from the slow session. The project SDC needs the sign-off
# installation, so the views carry the hand-off SDCs instead.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/views/$design.v
  file delete $build_dir/views/$design.sdc
}
