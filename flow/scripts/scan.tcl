source flow/lib.tcl

read_db $build_dir/3_pdn.odb

# SCAN FLOPS
# scan_replace crashes on this kit, and swapMaster refuses a master with more pins, so every plain flop is replaced
# by a scan flop of the same name on the same nets. SDFH has the same QN as DFFHQN with SE low. SI stays open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]

set count 0
foreach inst [$block getInsts] {
  if {![string match $plain_flop [[$inst getMaster] getName]]} continue

  set name [$inst getName]
  set replacement [odb::dbInst_create $block $scan_master $name.scan]
  foreach pin {CLK D QN} {
    [$replacement findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$replacement findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $replacement rename $name
  incr count
}
global_connect
puts "scan: $count flops replaced by $scan_flop"

save_stage 4_scan
