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

# SPARE CELLS
# Each group's cells go onto its rows from the west, in the row's orientation, FIRM and, once on the supplies,
# dont_touch, so that no
# later step moves, resizes, removes or buffers them. The group's tie-low cell drives every data input, the flops'
# SE and SI too, so that no spare is on a scan chain; outputs stay open. The flops' clock pins are on clk until the
# tree stage moves them to the nearest leaf net.
proc place_spare_group {index x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low [odb::dbNet_create $block spare_g${index}_low]
  foreach row $::spare_rows {
    set orientation R0
    foreach candidate [$block getRows] {
      if {[[$candidate getBBox] yMin] == $y} {
        set orientation [$candidate getOrient]
      }
    }
    set cell_x $x
    foreach cell $row {
      lassign [split $cell _] kind cell_index
      set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
      set inst [odb::dbInst_create $block $master spare_g${index}_${kind}_$cell_index]
      $inst setOrient $orientation
      $inst setLocation $cell_x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect [[$block findBTerm clk] getNet]
        } elseif {($kind eq "tie" && [$iterm isOutputSignal]) || ($kind ne "tie" && [$iterm isInputSignal])} {
          $iterm connect $low
        }
      }
      set cell_x [expr {$cell_x + [$master getWidth]}]
    }
    incr y $row_height
  }
}

set index 0
foreach site [spare_sites] {
  place_spare_group $index {*}$site
  incr index
}
global_connect
hold_ties_and_spares
puts "spares: $index groups of [llength [concat {*}$spare_rows]] cells placed"

save_stage 5_slices
