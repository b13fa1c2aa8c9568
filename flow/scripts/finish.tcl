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
write_gds $build_dir/6_final.def $build_dir/6_final.gds

# PICTURE
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/route.png

# Extraction drops the router's patches, so it comes after the database is written.
annotate_routed_parasitics 11_finish {slow fast}
report_backend_stage 11_finish
