# DESIGN
set design kohuhu_ref
set rtl_files [list rtl/kohuhu_pkg.sv {*}[lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/kohuhu_pkg.sv]]]
set sdc_file constraints/kohuhu_ref.sdc
set flow_mode func
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 7}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef [glob $platform_dir/lef/asap7_tech_*.lef]
set vt_first LVT
set vt_repair SLVT
set site asap7sc7p5t
set macro_masters {fakeram_256x64 fakeram7_64x256}

set cell_lefs {}
foreach vt [list $vt_first $vt_repair] {
  lappend cell_lefs {*}[glob $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_*.lef]
}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]

# The fakeram views are typical only, so every corner reads the same file.
set macro_libs [lmap master $macro_masters { file join $platform_dir lib NLDM $master.lib }]
foreach {corner process} {slow SS fast FF typical TT} {
  set cell_libs($corner) {}
  foreach vt [list $vt_first $vt_repair] {
    set found [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]
    lappend cell_libs($corner) {*}[lsort [lsearch -all -inline -not $found *FAKE*]]
  }
}
set synth_libs [lsearch -all -inline $cell_libs(slow) *_${vt_first}_*]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# CONSTRAINTS
# The SDC gives sign-off a driving cell for hold at the data inputs. The flow's sessions take none, so that hold
# repair covers any driver.
set input_hold_driver none

# SYNTHESIS
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins. Scan flops and clock gates come from the RTL
# and the scan step only, so that no tool resizes a scripted register.
set clock_period 889
set abc_load 3.898                  ;# fF, four BUFx2 inputs
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}
set scan_flop SDFHx1_ASAP7_75t_L
set plain_flop DFFHQN*

# FLOORPLAN
set core_utilization 0.56
set core_aspect 1.3                 ;# height over width
set aspect_tolerance 0.05
set core_margin 0.54                ;# die edge to core, two rows
set macro_halo 2.0
set swath_channel 12.0              ;# set A pin edge to set B pin edge
set channel_blockage_depth 6.0      ;# soft blockage into each channel mouth
set min_column_height 176.0         ;# below this the swath buffers go two by two
set swath_arrangement columns       ;# columns: two columns of four, pairs: two by two with two channels
set mask_position set_b             ;# set_b: against set B's back, west_corner: the core's south-west corner
set tap_distance 25

# PINS
set pin_sides {
  west  {s_tile_*}
  east  {m_res_*}
  south {s_axil_* irq axil_clk axil_rst_n}
  north {clk rst_n scan_*}
}
set pin_layers {west M6 east M4 south M5 north M5}
set pin_spans {}                    ;# side and {first last} share of its length, else the middle 80%

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# SLICES
# Sample, square and sum registers of each lane stage, in their order from the south within the stage's column.
set slice_stages {
  {l0_sample}
  {l1_sample l1_square}
  {l2_sample l2_sum l2_square_sum}
  {l3_sample l3_sum l3_square_sum}
  {l4_sample l4_sum l4_scaled_square_sum l4_sum_squared}
  {l5_sample l5_sum}
  {l6_sample}
  {l7_sample}
  {l8_sample}
  {l9_sample l9_square}
  {l10_sum l10_square_sum}
  {l11_sum l11_scaled_square_sum l11_sum_squared}
  {l12_sum}
}
set slice_west_gap 4.0              ;# set B's back to the first column
set slice_east_gap 10.0             ;# last column to the core's east edge, for the result unit
set slice_edge_gap 10.8             ;# core's south or north edge to the outer end of a lane's columns
set slice_tolerance 1.0
set slice_ceiling core              ;# core: lane 1 hangs from the core's north edge, swath: from the swath buffers

# SPARE CELLS
# Groups of spare cells for metal-only changes, LVT like the logic, each of the kinds below with its count. A group is
# four rows high and about 1.9 um wide; its rows hold these cells from the south, each as kind_index, and one tie-low
# cell drives every data input of the group. The groups lie on a lattice of rows spaced by the second figure, each row's
# groups spaced by the first and every other row offset by half of it, so that no point of the lattice lies more than a
# quarter of the first plus half the second, 36/4 + 18/2 = 18 um Manhattan, from a group. The macro channels get a
# column of groups of their own on their centre lines. Groups are kept out of the slice columns and the macro halos by
# the clearance, out of the pin areas to the depth given, and out of the routing corridor along each channel's macro pin
# edges. Where a group could not go, or a spot of the standard-cell area is still more than the reach from a group, a
# group goes as close as it can; the reach is 1.2 um under release 1.3's coverage target of 20 um, since the placement
# samples coverage every 2 um along the rows.
set spare_masters {
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
}
set spare_rows {
  {flop_0 inv_0}
  {flop_1 inv_1}
  {xor2_0 aoi22_0 buf_0 tie_0}
  {oai22_0 nand2_0 nand2_1 nor2_0 nor2_1}
}
set spare_lattice {36.0 18.0}
set spare_channel_pitch 24.0
set spare_reach 18.8
set spare_clearance 1.0
set spare_pin_depth 3.0
set spare_corridor 4.0              ;# from a channel's macro edge, its halo included

# PLACEMENT
# One timing-driven pass of the placer, since each pass rebuffers the whole netlist for several minutes.
set place_density 0.60
set timing_reweight_overflow 64
set wire_rc_clock_layer M5
set max_fanout 32
set slew_margin 20                  ;# percent under the Liberty limit
set cap_margin 10                   ;# percent

# VARIANTS
# FLOW_VARIANT names a file in flow/variants that changes the settings above for a derivative of the block.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source flow/variants/$::env(FLOW_VARIANT).tcl
}

# COMMAND-LINE OVERRIDES
# FLOW_OVERRIDES holds name and value pairs, e.g. "core_utilization 0.60".
if {[info exists ::env(FLOW_OVERRIDES)]} {
  foreach {name value} $::env(FLOW_OVERRIDES) {
    set $name $value
  }
}
