source flow/lib.tcl

# FIXED CELLS PICTURE
# The macros, slice registers, spare groups and version ties of a stage's database, alone: in this session every
# other cell and the taps are removed, so that the small spare groups show. Nothing is saved.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/fixed.png"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![$inst isFixed] || [[$inst getMaster] getName] eq $tap_cell} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $picture
puts "fixed cells of $stage: $picture"
