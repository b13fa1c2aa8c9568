# ECO STEPS
# The instances and their masters before an edit, for legalize_edits.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# Only new and resized cells move: every other placed cell is locked around the legalisation.
proc legalize_edits {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# The router does not repair a routed database in place: it routes every guide again over the old wires, which
# left about a million violations. Every signal wire goes, and all nets are routed again from their guides.
proc route_again {name} {
  global_route -end_incremental -allow_congestion -congestion_report_file $::build_dir/$name.congestion.rpt
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_stage $name
}
