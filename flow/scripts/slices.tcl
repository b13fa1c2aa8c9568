source flow/lib.tcl

read_db $build_dir/4_scan.odb

# BIT SLICES
# The lanes' sample, square and sum registers go to their sites, FIXED (odb FIRM) through every later step. The
# scan flops are dont_use, so the resizer cannot swap one for a wider cell either.
set count 0
foreach site [slice_sites] {
  lassign $site inst x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr count
}
puts "slices: $count registers fixed"

save_stage 5_slices
