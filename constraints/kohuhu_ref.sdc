# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow names it in flow_mode and leaves scan_en free.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::flow_mode]} {
  set mode $::flow_mode
} else {
  set mode func
}

if {$mode eq "func"} {
  set core_period 889
  set register_period 1778
} elseif {$mode eq "scan_shift"} {
  set core_period 10000
  set register_period 10000
} else {
  error "unknown mode $mode"
}

# CLOCKS
# axil_clk is clk divided by two outside the block, its rising edges on every other clk rising edge.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axil_clk -period $register_period -waveform [list 0 [expr {$register_period / 2.0}]] [get_ports axil_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 15 ps apart at integration, so every crossing carries that on top.
set_clock_uncertainty -setup 42 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 42 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 23 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 23 -from [get_clocks axil_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# SCAN ENABLE
# OpenSTA disables the clock gates' CLK to GCLK arc, conditioned on "(ENA) + (!ENA * SE)", once their test enable is
# held at 1, which would leave every register behind a gate without a clock. Scan shift therefore holds only the
# chained scan flops' SE pins at 1, and the gates pass the scan clock as scan_en holds them open. The spare flops
# keep their tied-off SE. The flow leaves scan_en free so that shift paths are timed and repaired.
set ::scan_flop_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ spare_*" *] \
  -filter "direction == input && lib_pin_name == SE"]
if {[info exists ::SIGNOFF_MODE]} {
  if {$mode eq "func"} {
    # The functional mode: every scan flop takes D and every clock gate its ENA.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # Scan shift: every chained scan flop takes SI, and the clock gates pass the scan clock.
    set_case_analysis 1 $::scan_flop_enables
  }
}

# DRIVERS AND LOADS
# Setup takes a BUFx2 at every input. Hold at the data inputs must hold whatever the chip drives them with, an
# abutted flop included. The flow's sessions, which set input_hold_driver to none, take no driver there for hold,
# and sign-off, which wants a driving cell on both edges, the strongest buffer with a 0 ps edge at its input.
set clock_ports [get_ports {clk axil_clk}]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {clk axil_clk}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
if {![info exists ::input_hold_driver] || $::input_hold_driver ne "none"} {
  set_driving_cell -min -lib_cell BUFx24_ASAP7_75t_L -pin Y -input_transition_rise 0 -input_transition_fall 0 \
    $data_inputs
}
# The aligner abuts the west edge. In scan shift every output sees the tester's load.
set_load [expr {$mode eq "func" ? 4 : 10}] [get_ports s_tile_tready]
set_load 10 [get_ports {m_res_tvalid m_res_tdata* m_res_tlast s_axil_*ready s_axil_*valid s_axil_*resp* s_axil_rdata* irq scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

proc budget {clock delay patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }

  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $delay $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $delay $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

if {$mode eq "func"} {
  # tile stream, the aligner abuts the west edge
  budget $core_clock 355 {s_tile_*}

  # result stream, the detector sits across a channel
  budget $core_clock 400 {m_res_*}

  # register interface from the far control fabric
  budget $register_clock 980 {s_axil_* irq axil_rst_n}

  # core reset
  budget $core_clock 490 {rst_n}

  # scan ports at half the core period
  budget $core_clock [expr {$core_period / 2.0}] {scan_*}
} else {
  budget $core_clock 4000 {s_tile_* m_res_* rst_n scan_*}
  budget $register_clock 4000 {s_axil_* irq axil_rst_n}
}
