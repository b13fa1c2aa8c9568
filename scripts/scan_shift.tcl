source flow/lib.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_CHAINS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Buffers and inverters may stand between a scan output and the next scan input.
proc repeater {master} {
  set cell [get_lib_cells */[$master getName]]
  if {$cell eq ""} {
    return ""
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

# Every scan input or scan_out port reached from a net through repeaters: {flop-or-port object inversions}.
proc next_stops {net inversions} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend stops [list flop $inst $inversions]
      continue
    }
    set kind [repeater [$inst getMaster]]
    if {$kind eq ""} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lappend stops {*}[next_stops [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port $bterm $inversions]
    }
  }
  return $stops
}

# CHAINS
# A scan flop stores SI and drives QN, so it inverts once, as does every inverter on the way. Spare flops are on no
# chain: a chain that reaches one counts it, so that the count then fails.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[is_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
puts "$spare_flops spare flops are left out of the chains"

set file [open $out w]
set chained 0
set status 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an unconnected scan output"
      break
    }
    set stops [next_stops $net 0]
    if {[llength $stops] != 1} {
      set end "net [$net getName], which reaches [llength $stops] scan inputs,"
      break
    }
    lassign [lindex $stops 0] kind stop count
    incr inversions $count
    if {$kind eq "port"} {
      set end [$stop getName]
      break
    }
    set flop $stop
    incr length
    if {$length > $scan_flops} {
      set end "a loop"
      break
    }
    set output [$flop findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$flop findITerm Q]
    }
    set net [$output getNet]
  }

  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain: ends at $end after $length flops"
    puts $file "$chain -1 0"
    set status 1
  } else {
    puts $file "$chain $length [expr {$inversions % 2}]"
  }
  incr chained $length
  incr chain
}
close $file

puts "$chain chains hold $chained of $scan_flops scan flops"
if {$chained != $scan_flops} {
  puts "[expr {$scan_flops - $chained}] scan flops are on no chain"
  set status 1
}
if {$chain == 0} {
  puts "no scan_in port"
  set status 1
}
exit $status
