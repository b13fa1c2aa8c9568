source flow/lib.tcl
source flow/backend_settings.tcl

set corner $::env(VIEW_CORNER)
set figures $::env(VIEW_FIGURES)
set transitions $::env(VIEW_TRANSITIONS)
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set_layer_parasitics
read_spef $build_dir/11_finish.spef

# CONSTRAINTS
source flow/scripts/model_constraints.tcl
read_model_constraints

proc ps {time} {
  sta::time_sta_ui $time
}

set file [open $figures w]
foreach clock [all_clocks] {
  puts $file [list clock [get_name $clock] [get_property $clock is_propagated]]
}

# INPUTS
# An input is launched at the rising edge of the clock that captures it, so that its arc counts from that clock
# port's edge as a setup or hold arc does. Uncertainty is left out, as in the model.
proc input_arcs {port side rf} {
  set arcs {}
  foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set arrival [ps [$end data_arrival_time]]
    set latency [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
    set clock [get_name [get_property $end endpoint_clock]]
    if {![dict exists $arcs $clock] || $value > [dict get $arcs $clock]} {
      dict set arcs $clock $value
    }
  }
  return $arcs
}

set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} {
    lappend inputs $port
    set_input_delay 0 -clock [get_clocks [dict get $port_clocks $name]] $port
  }
}

foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    set launch [dict get $port_clocks $name]
    foreach side {max min} {
      foreach rf {rise fall} {
        set arcs [input_arcs $port $side $rf]
        if {[dict size $arcs] == 1 && [lindex [dict keys $arcs] 0] ne $launch} {
          set launch [lindex [dict keys $arcs] 0]
          set_input_delay 0 -clock [get_clocks $launch] $port
          set arcs [input_arcs $port $side $rf]
        }
        dict for {clock value} $arcs {
          puts $file [list $name [expr {$side eq "max" ? "setup" : "hold"}] $transition $rf $clock $value]
        }
      }
    }
  }
}

# OUTPUTS
# Clock to output at the SDC's load, from the launching register's clock port edge.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {![dict exists $port_loads $name]} {
    error "$name has no load in the SDC"
  }
  foreach side {max min} {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay $side -unconstrained -group_path_count 1 \
          -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} continue
        puts $file [list $name c2q_$side [dict get $port_loads $name] $rf [get_name $clock] \
          [ps [$end data_arrival_time]]]
      }
    }
  }
}

# INPUTS WITH THE SIGN-OFF DRIVERS
# The same arcs behind the driving cells of the SDC, for the hold that the block's sign-off relied on. The clock
# ports stay undriven, since a driver there would move the reference registers as well.
set_input_transition 0 $inputs
foreach words $drivers {
  set driven {}
  foreach port [get_ports [lindex $words end]] {
    if {$port in $inputs} {
      lappend driven $port
    }
  }
  set_driving_cell_of_block {*}[lreplace $words end end $driven]
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach rf {rise fall} {
      dict for {clock value} [input_arcs $port $side $rf] {
        puts $file [list $name [expr {$side eq "max" ? "setup_driven" : "hold_driven"}] 0 $rf $clock $value]
      }
    }
  }
}

puts $file done
close $file
