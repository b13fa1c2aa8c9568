# CLOCK TREE
# The platform's clock wire estimate is 51 ohm/um, M5 has 19, so the tree is sized for M5 with one strong buffer.
# Tree buffers are SLVT, which took about a sixth off each stage for a few hundred cells' leakage.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_delay_buffer BUFx4f_ASAP7_75t_L

set clock_cluster_size 12
set clock_cluster_diameter 20
set clock_gate_driver BUFx12_ASAP7_75t_SL
set clock_driver_reach 45           ;# um, farthest leaf that a driver takes directly
if {![info exists clock_driver_leaves]} {
  set clock_driver_leaves 0         ;# near leaves that one gate driver takes, more share drivers; 0 for no limit
}
set clock_branch_side 40            ;# um, square from which one branch buffer takes its leaves
set clock_branch_size 8             ;# leaves on one branch buffer
set clock_branch_buffer BUFx6f_ASAP7_75t_SL
if {![info exists clock_far_sink_branches]} {
  set clock_far_sink_branches 1     ;# branches for the tree builder's sinks beyond the reach, 0 in a variant
}
set clock_repeater_delay 22         ;# ps at SS, a branch or repeater buffer with its wire
set clock_gate_stand_in BUFx4f_ASAP7_75t_L
set clock_stand_in_side 50          ;# um, square whose ungated registers share a stand-in
# A leaf drives at most 16 registers within 20 um. BUFx4f took the block's clock power at the workload from 5.25 to
# 4.62 mW at the tree stage (trial K24), with its registers' clock edges at 33.8 ps at TT at worst.
set clock_leaf_buffer BUFx4f_ASAP7_75t_SL
set clock_leaf_size 16              ;# registers on one leaf buffer
set clock_leaf_side 20              ;# um, square from which one leaf takes its registers
set clock_tap_buffer BUFx4f_ASAP7_75t_L
set channel_clock_tolerance 10      ;# ps, channel registers against the mean arrival at SS
set macro_clock_lead 60             ;# ps, macro clock pins ahead of their input registers at FF
set macro_clock_tolerance 10        ;# ps
set clock_balance_tolerance 5       ;# ps, axil_clk crossing registers against clk's
# Routed, axil_clk's delay chain came out 16 to 19 ps later against clk's tree than on the tree stage's estimates.
set clock_balance_lead 10           ;# ps, axil_clk crossing registers ahead of clk's on the estimates
# Sign-off extracts the layout afresh, and hold inside a block reads a few ps worse at the top than alone.
set setup_margin 5
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L

# FILL
# The filler places each flavour's own cells beside it.
set fill_cells {}
foreach vt [list $vt_first $vt_repair] {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_[string range $vt 0 end-2]
  }
}

# GDS
set layer_map $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt [list $vt_first $vt_repair] {
  lindex [glob $platform_dir/gds/asap7sc7p5t_28_[string range $vt 0 end-2]_*.gds] 0
}]

# The GDS of a DEF: the platform's layer map with this run's LEFs, written beside the DEF. The cells keep their own
# GDS, and the fakerams have none.
proc write_gds {def gds} {
  set technology [open $::layer_map]
  set text [read $technology]
  close $technology
  set lef_entries [join [lmap lef [concat $::tech_lef $::cell_lefs $::macro_lefs] {
    string cat <lef-files> $lef </lef-files>
  }] ""]
  regsub {<lef-files>.*?</lef-files>} $text $lef_entries text
  set tech_file [file dirname $def]/klayout.lyt
  set technology [open $tech_file w]
  puts -nonewline $technology $text
  close $technology

  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz -rd design_name=$::design -rd in_def=$def -rd in_files=[join $::cell_gds] \
    -rd seal_file= -rd layer_map= -rd out_file=$gds -rd tech_file=$tech_file \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

# CORNERS
# Setup at SS and hold at FF in one session, for the tree and repair. Views are written one corner a session.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_routed_stage {name} {
  read_corner_views {slow fast}
  read_db $::build_dir/$name.odb
  set_layer_parasitics
  set ::clock_tree_built 1
  source $::sdc_file
  set_dont_use $::dont_use
}

# Extraction annotates the database only, so the timer reads its SPEF back for each corner.
proc annotate_routed_parasitics {name corners} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# On a routed database the router can stop on a pin without an access point (DRT-1231), on a net that no edit
# touched. A second router run in the same session then left 28 violations that it could not clear, so the session
# records the pin in NAME.access and stops with code 3, and the stage runs again from its input with that pin's net
# unrouted too (access_nets).
proc route_with_pin_access {name} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::build_dir/$name.drc.rpt -save_guide_updates -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  set file [open $::build_dir/$name.access a]
  foreach {match pin} $pins {
    puts $file $pin
  }
  close $file
  puts "$name: [expr {[llength $pins] / 2}] pins without an access point, recorded in $name.access"
  exit 3
}

# The nets of the pins that an earlier run of the stage recorded in NAME.access.
proc access_nets {name} {
  set path $::build_dir/$name.access
  if {![file exists $path]} {
    return {}
  }
  set block [ord::get_db_block]
  set file [open $path]
  set nets {}
  foreach pin [split [string trim [read $file]] \n] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "$path: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "$name: $pin had no access point in an earlier run; [$net getName] is routed again"
    lappend nets $net
  }
  close $file
  return $nets
}

# Detailed routing from the guides, the violation count and antenna check, the database, then timing on the
# extracted parasitics. Extraction drops the router's patches, so the database is written first.
proc route_stage {name} {
  route_with_pin_access $name
  puts "$name: [drt::detailed_route_num_drvs] routing violations"
  check_antennas -report_file $::build_dir/$name.antenna.rpt
  save_stage $name
  annotate_routed_parasitics $name {slow fast}
  report_backend_stage $name
}

# Setup is repaired in the functional view, with scan_en at 0: the scan_shift period is over ten times longer, so
# the flow's view would only chase scan_en at the core period. Hold is repaired in the flow's view, which keeps the
# shift paths.
proc repair_timing_both_views {} {
  set ::SIGNOFF_MODE func
  source $::sdc_file
  repair_timing -setup -setup_margin $::setup_margin
  unset ::SIGNOFF_MODE
  release_scan_enable
  repair_timing -hold -hold_margin $::hold_margin
}

# Setup and hold at each corner in the functional view, with scan_en at 0 as sign-off holds it; then cell count and area.
proc report_backend_stage {name} {
  set ::SIGNOFF_MODE func
  source $::sdc_file
  set file $::build_dir/$name.func.timing.rpt
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend summary [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f" $corner $setup $setup_total $hold $hold_total]
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 >> $file
  report_clock_skew >> $file

  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lappend summary [format "cells %d area %.1f um2" $cells $area]
  foreach line $summary {
    puts "$name func view: $line"
  }
  unset ::SIGNOFF_MODE
  release_scan_enable
}
