source flow/lib.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_global_place"}]
set limit 35.0
if {![file exists $build_dir/$stage.odb]} {
  puts "FAIL: no database $build_dir/$stage.odb"
  exit 1
}
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]

# PLANTED CELLS
# CHECK_VT_SWAP=n moves the first n LVT cells to their SLVT twins in this session only, which must make the check
# fail once n is large enough. CHECK_VT_RVT=n counts n LVT cells as RVT, whose masters the flow does not load,
# which must fail at any n.
set swap [expr {[info exists ::env(CHECK_VT_SWAP)] ? $::env(CHECK_VT_SWAP) : 0}]
foreach inst [$block getInsts] {
  if {$swap <= 0} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
  incr swap -1
}
set planted_rvt [expr {[info exists ::env(CHECK_VT_RVT)] ? $::env(CHECK_VT_RVT) : 0}]

# COUNT
# Standard cells are every instance but macros, fill, decap and taps.
set cells 0
set slvt 0
array set by_vt {L 0 SL 0 R 0 SRAM 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match DECAP* $name] || [string match FILL* $name] || [string match TAPCELL* $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt] && [info exists by_vt($vt)]} {
    if {$vt eq "L" && $planted_rvt > 0} {
      set vt R
      incr planted_rvt -1
    }
    incr by_vt($vt)
  } else {
    incr by_vt(other)
  }
}

if {$cells == 0} {
  puts "FAIL: no standard cell in $stage"
  exit 1
}
set share [expr {100.0 * $by_vt(SL) / $cells}]
puts [format "%s: %d standard cells, LVT %d, SLVT %d, RVT %d, other %d" $stage $cells $by_vt(L) $by_vt(SL) $by_vt(R) \
  [expr {$by_vt(SRAM) + $by_vt(other)}]]
puts [format "SLVT share %.2f%% of cells (limit %.0f%%)" $share $limit]
set failed 0
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.2f%% is over %.0f%%" $share $limit]
  set failed 1
}
# The specification names LVT and SLVT only.
set unnamed [expr {$by_vt(R) + $by_vt(SRAM) + $by_vt(other)}]
if {$unnamed} {
  puts "FAIL: $unnamed cells of a flavour other than LVT and SLVT"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS"
