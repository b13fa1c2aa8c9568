# MODEL CONSTRAINTS
# The block's constraints as its timing models are written: without the port drivers and port delays, so that every
# arc counts from the bare pin and the clock port and the parent's own drivers apply, but with the derates and the
# loads. The drivers, each port's clock and each output's load are recorded in ::drivers, ::port_clocks and
# ::port_loads, and set_driving_cell_of_block applies a driver afterwards.
proc read_model_constraints {} {
  set ::drivers {}
  set ::port_clocks {}
  set ::port_loads {}
  rename ::set_driving_cell ::set_driving_cell_of_block
  rename ::set_input_delay ::set_input_delay_of_block
  rename ::set_output_delay ::set_output_delay_of_block
  rename ::set_load ::set_load_of_block
  proc ::set_driving_cell {args} {
    lappend ::drivers $args
  }
  proc ::record_port_clock {words} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    foreach port [get_ports [lindex $words end]] {
      dict set ::port_clocks [get_full_name $port] $clock
    }
  }
  proc ::set_input_delay {args} { record_port_clock $args }
  proc ::set_output_delay {args} { record_port_clock $args }
  proc ::set_load {args} {
    foreach port [get_ports [lindex $args end]] {
      dict set ::port_loads [get_full_name $port] [lindex $args end-1]
    }
    set_load_of_block {*}$args
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  uplevel #0 [list source $::sdc_file]

  foreach command {set_input_delay set_output_delay set_load} {
    rename ::$command {}
    rename ::${command}_of_block ::$command
  }
}
