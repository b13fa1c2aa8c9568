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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/$design.spef
read_spef $build_dir/views/$design.spef

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views are written without it and the
# parent's own drivers apply.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $sdc_file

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

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib

# Layout views do not depend on the corner and come from the slow session. The project SDC needs the sign-off
# installation, so the views carry the hand-off SDCs instead.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/views/$design.v
  file delete $build_dir/views/$design.sdc
}
