source flow/lib.tcl
source flow/backend_settings.tcl

open_routed_stage 10_hold

# FILL
# Every row is filled and the taps stay.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/11_finish.antenna.rpt

# DATABASE, DEF AND NETLIST
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/6_final.v

# GDS
# The platform's layer map with this run's LEFs. The cells keep their own GDS, and the fakerams have none.
set technology [open $layer_map]
set text [read $technology]
close $technology
set lef_entries [join [lmap lef [concat $tech_lef $cell_lefs $macro_lefs] { string cat <lef-files> $lef </lef-files> }] ""]
regsub {<lef-files>.*?</lef-files>} $text $lef_entries text
set technology [open $build_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

set env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd layer_map= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/route.png

# Extraction drops the router's patches, so it comes after the database is written.
annotate_routed_parasitics 11_finish {slow fast}
report_backend_stage 11_finish
