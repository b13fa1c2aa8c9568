source flow/lib.tcl

set before [expr {[info exists ::env(CHECK_BEFORE)] ? $::env(CHECK_BEFORE) : "10_eco"}]
set after [expr {[info exists ::env(CHECK_AFTER)] ? $::env(CHECK_AFTER) : "10_hold"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$build_dir/checks/clock_parasitics"}]
set script [file normalize [info script]]
file mkdir $work

# SESSIONS
# The comparison runs in tclsh or openroad and starts one openroad session for each database and for each pairing
# of a database with a SPEF, one after another, since reading a second SPEF into one session is unreliable.
if {![info exists ::env(CHECK_PART)]} {
  foreach stage [list $before $after] {
    foreach suffix {odb spef} {
      if {![file exists $build_dir/$stage.$suffix]} {
        puts "FAIL: no $build_dir/$stage.$suffix"
        exit 1
      }
    }
  }

  proc session {name settings} {
    set log $::work/$name.log
    set figures $::work/$name.figures
    file delete $figures
    if {[catch {
      exec env {*}$settings CHECK_NAME=$name openroad -no_init -exit -threads $::threads $::script > $log 2>@1
    }] || ![file exists $figures]} {
      puts "FAIL: the $name session failed, see $log"
      puts [exec tail -5 $log]
      exit 1
    }
    set file [open $figures]
    set figures [read $file]
    close $file
    return $figures
  }

  foreach stage [list $before $after] {
    set nets($stage) [session $stage.nets [list CHECK_PART=nets CHECK_DATABASE=$stage CHECK_WORK=$work]]
  }
  set clock_before [dict get $nets($before) clock]
  set clock_after [dict get $nets($after) clock]

  # CLOCK NETS
  foreach stage [list $before $after] {
    set count 0
    set typed 0
    set sinks 0
    set untyped_sinks 0
    set tree 0
    set untraced 0
    dict for {name net} [dict get $nets($stage) clock] {
      set kinds [dict get $net kinds]
      incr count
      if {"type" in $kinds} {
        incr typed
      }
      if {"sink" in $kinds} {
        incr sinks
        if {"type" ni $kinds} {
          incr untyped_sinks
        }
      }
      if {"tree" in $kinds} {
        incr tree
      } else {
        incr untraced
      }
    }
    puts [format "%s: %d clock nets, %d of type CLOCK, %d traced from the clock ports, %d with a clock pin load" \
      $stage $count $typed $tree $sinks]
    puts [format "%s: %d nets with a clock pin load are not of type CLOCK, %d clock nets are not traced from a port" \
      $stage $untyped_sinks $untraced]
  }
  puts "a clock net is of type CLOCK, loads a register, macro or clock gate clock pin, or is traced from clk or"
  puts "axil_clk through buffers, inverters and clock gates"
  puts ""

  # CONNECTIVITY AND WIRING
  set only_before [lmap name [dict keys $clock_before] { expr {[dict exists $clock_after $name] ? [continue] : $name} }]
  set only_after [lmap name [dict keys $clock_after] { expr {[dict exists $clock_before $name] ? [continue] : $name} }]
  set rewired {}
  set reconnected {}
  set moved {}
  set compared 0
  set verdicts {}
  dict for {name net} $clock_after {
    if {![dict exists $clock_before $name]} {
      dict set verdicts $name only_after
      continue
    }
    set old [dict get $clock_before $name]
    incr compared
    if {[dict get $old connections] ne [dict get $net connections]} {
      lappend reconnected $name
    }
    if {[dict get $old cells] ne [dict get $net cells]} {
      lappend moved $name
    }
    if {[dict get $old wire] ne [dict get $net wire]} {
      lappend rewired $name
      dict set verdicts $name changed
    } else {
      dict set verdicts $name same
    }
  }
  foreach name $only_before {
    dict set verdicts $name only_before
  }
  puts [format "%d clock nets in both databases, %d only in %s, %d only in %s" $compared [llength $only_before] \
    $before [llength $only_after] $after]
  puts [format "%d with other pins, %d with cells of another master or place, %d with other wiring" \
    [llength $reconnected] [llength $moved] [llength $rewired]]
  foreach name [lrange [concat $only_before $only_after $reconnected $moved] 0 9] {
    puts "  $name"
  }
  if {[llength $rewired]} {
    puts [format "  %-48s %15s %15s" net before after]
    foreach name [lrange $rewired 0 9] {
      set old [dict get $clock_before $name wire]
      set new [dict get $clock_after $name wire]
      puts [format "  %-48s %6d %8.2f %6d %8.2f" $name [dict get $old entries] [dict get $old length] \
        [dict get $new entries] [dict get $new length]]
    }
    puts "  wire entries and length in um of each"
  }
  puts "wiring is the wire's whole opcode and data sequence"
  puts ""

  # ALL NETS
  set wires_before [dict get $nets($before) wires]
  set wires_after [dict get $nets($after) wires]
  set changed_nets {}
  set new_nets 0
  set edited_nets 0
  set untouched_nets {}
  dict for {name fingerprint} $wires_after {
    if {![dict exists $wires_before $name]} {
      lappend changed_nets $name
      incr new_nets
      continue
    }
    lassign [dict get $wires_before $name] entries wire connections
    if {$wire eq [lindex $fingerprint 1]} continue
    lappend changed_nets $name
    if {$connections ne [lindex $fingerprint 2]} {
      incr edited_nets
    } else {
      lappend untouched_nets $name
    }
  }
  set gone 0
  dict for {name fingerprint} $wires_before {
    if {![dict exists $wires_after $name]} {
      incr gone
    }
  }
  puts [format "all nets: %d in %s, %d in %s, %d gone, %d new, %d with other wiring" [dict size $wires_before] \
    $before [dict size $wires_after] $after $gone $new_nets [expr {[llength $changed_nets] - $new_nets}]]
  puts [format "of those with other wiring, %d have other pins and %d the same pins, %d of them clock nets:" \
    $edited_nets [llength $untouched_nets] [llength [lmap name $untouched_nets { expr {[dict exists $clock_after $name] ? $name : [continue]} }]]]
  foreach name [lrange $untouched_nets 0 19] {
    puts "  $name"
  }
  puts ""

  set file [open $work/clock_nets.txt w]
  dict for {name verdict} $verdicts {
    puts $file "$name\t$verdict"
  }
  close $file
  set file [open $work/rewired_nets.txt w]
  puts $file [join $changed_nets \n]
  close $file

  # PARASITICS
  set summary_file $work/spef.summary
  file delete $summary_file
  if {[catch {
    exec python3 [file rootname $script].py $build_dir/$before.spef $build_dir/$after.spef $work/clock_nets.txt \
      $work/rewired_nets.txt $summary_file 2>@1
  } report]} {
    puts $report
    puts "FAIL: the SPEF comparison failed"
    exit 1
  }
  puts $report
  set file [open $summary_file]
  set spef [read $file]
  close $file
  puts ""

  # LATENCY
  set pairings [list [list $after $after] [list $after $before] [list $before $before]]
  foreach pairing $pairings {
    lassign $pairing database parasitics
    set latency($pairing) [session $database.$parasitics.latency [list CHECK_PART=latency CHECK_DATABASE=$database \
      CHECK_SPEF=$build_dir/$parasitics.spef CHECK_WORK=$work]]
  }

  # REWIRED CLOCK NETS
  # The move with the SPEF splits into the clock nets that the router rewired and the rest. A fourth session reads
  # the BEFORE SPEF with the D_NETs of the rewired clock nets taken from the AFTER SPEF.
  if {[llength $rewired]} {
    set file [open $work/rewired_clock_nets.txt w]
    puts $file [join $rewired \n]
    close $file
    if {[catch {
      exec python3 [file rootname $script].py splice $build_dir/$before.spef $build_dir/$after.spef \
        $work/rewired_clock_nets.txt $work/spliced.spef 2>@1
    } report]} {
      puts $report
      puts "FAIL: the SPEF splice failed"
      exit 1
    }
    puts $report
    set pairing [list $after spliced]
    lappend pairings $pairing
    set latency($pairing) [session $after.spliced.latency [list CHECK_PART=latency CHECK_DATABASE=$after \
      CHECK_SPEF=$work/spliced.spef CHECK_WORK=$work]]
  }
  puts [format "%-10s %-10s %8s %8s %8s %8s %8s %10s" database SPEF clk axil_clk "clk regs" "axil regs" offset unannotated]
  foreach pairing $pairings {
    set figures $latency($pairing)
    lassign [dict get $figures crossing] core_count core_mean register_count register_mean
    puts [format "%-10s %-10s %8.2f %8.2f %8.2f %8.2f %8.2f %5d %4d" {*}$pairing \
      [lindex [dict get $figures latency clk] 2] [lindex [dict get $figures latency axil_clk] 2] \
      $core_mean $register_mean [expr {$core_mean - $register_mean}] \
      [dict get $figures unannotated nets] [dict get $figures unannotated clock]]
  }
  puts "mean latency in ps at SS over the registers of each clock, then over the crossing registers and their offset"
  puts "clk - axil_clk; unannotated nets in all, then clock nets; spliced is the $before SPEF with the rewired clock"
  puts "nets from the $after SPEF"
  puts ""

  # Each move is the difference of two sessions' means, and of each register's latency for the largest one.
  proc move {from to} {
    set moves {}
    foreach clock {clk axil_clk} {
      lappend moves [expr {[lindex [dict get $to latency $clock] 2] - [lindex [dict get $from latency $clock] 2]}]
    }
    lassign [dict get $from crossing] - core_from - register_from
    lassign [dict get $to crossing] - core_to - register_to
    lappend moves [expr {($core_to - $register_to) - ($core_from - $register_from)}]
    set largest 0.0
    set pins_from [dict get $from pins]
    dict for {pin time} [dict get $to pins] {
      if {![dict exists $pins_from $pin]} {
        error "register clock pin $pin is timed in one session only"
      }
      set largest [expr {max($largest, abs($time - [dict get $pins_from $pin]))}]
    }
    lappend moves $largest
  }
  set total [move $latency([list $before $before]) $latency([list $after $after])]
  set netlist [move $latency([list $before $before]) $latency([list $after $before])]
  set parasitic [move $latency([list $after $before]) $latency([list $after $after])]
  set labels [list "$before to $after" "database, $before SPEF" "SPEF, $after database"]
  set moves [list $total $netlist $parasitic]
  if {[llength $rewired]} {
    set router [move $latency([list $after $before]) $latency([list $after spliced])]
    set coupling [move $latency([list $after spliced]) $latency([list $after $after])]
    lappend labels "  rewired clock nets" "  every other net"
    lappend moves $router $coupling
  }
  puts [format "%-34s %8s %8s %8s %12s" move clk axil_clk offset "largest pin"]
  foreach label $labels figures $moves {
    puts [format "%-34s %8.3f %8.3f %8.3f %12.3f" $label {*}$figures]
  }
  puts "in ps; the database move keeps the parasitics and the SPEF move keeps the netlist"
  puts ""

  # CONCLUSION
  lassign $total total_clk total_axil total_offset
  lassign $netlist netlist_clk netlist_axil netlist_offset
  lassign $parasitic parasitic_clk parasitic_axil parasitic_offset
  set changed [dict get $spef changed]
  set quiet [dict get $spef changed_same_wiring]
  puts "CONCLUSION"
  if {[llength $reconnected] || [llength $moved] || [llength $only_before] || [llength $only_after]} {
    puts [format "%d clock nets lost or gained pins, cells or a master between the stages, which the hold stage must not do." \
      [expr {[llength $reconnected] + [llength $moved] + [llength $only_before] + [llength $only_after]}]]
  } else {
    puts "The hold stage left every clock net's pins, cells and masters as they were."
  }
  if {[llength $rewired]} {
    puts "The router changed the wiring of [llength $rewired] of $compared clock nets."
  } else {
    puts "The router left the wiring of all $compared clock nets as it was."
  }
  puts [format "Extraction changed the capacitance of %d clock nets by %.4f fF in all, at most %.4f fF on %s, and %d of them kept their wiring." \
    $changed [dict get $spef sum] [dict get $spef largest] [dict get $spef largest_net] $quiet]
  if {[dict get $spef coupling_entries] > 0} {
    puts [format "Of that change, %.4f fF is coupling to nets that the hold stage routed again, %.4f fF coupling to other nets and %.4f fF ground capacitance." \
      [dict get $spef coupling_rewired] [dict get $spef coupling_other] [dict get $spef ground]]
  } else {
    puts "The SPEFs hold no coupling capacitance, so extraction folded any coupling into the ground capacitance."
  }
  puts [format "The mean clk latency moved by %+.3f ps and the crossing offset by %+.3f ps. The SPEF alone, on the %s database, moves them by %+.3f and %+.3f ps, and the database alone, under the %s SPEF, by %+.3f and %+.3f ps." \
    $total_clk $total_offset $after $parasitic_clk $parasitic_offset $before $netlist_clk $netlist_offset]
  if {abs($total_clk) < 0.01 && abs($total_offset) < 0.01} {
    puts "In this build the trees did not move between the stages."
  } elseif {abs($netlist_clk) >= 0.01 || abs($netlist_offset) >= 0.01} {
    puts [format "%.0f%% of the clk move comes with the database under the same parasitics." \
      [expr {100.0 * $netlist_clk / ($total_clk == 0 ? 1e-9 : $total_clk)}]]
  } elseif {[llength $rewired]} {
    lassign $router router_clk - router_offset
    lassign $coupling coupling_clk - coupling_offset
    puts [format "The whole move comes with the SPEF. The %d clock nets that the router rewired move the clk latency by %+.3f ps and the offset by %+.3f ps, and the parasitics of every other net by %+.3f and %+.3f ps." \
      [llength $rewired] $router_clk $router_offset $coupling_clk $coupling_offset]
  } elseif {$changed} {
    puts [format "The whole move comes with the SPEF and no clock net was rewired, so it is extraction's coupling to the nets around the clock wires, %.0f%% of the capacitance change being coupling to nets that the hold stage routed again or created." \
      [expr {abs([dict get $spef sum]) > 0 ? 100.0 * [dict get $spef coupling_rewired] / [dict get $spef sum] : 0.0}]]
  } else {
    puts "The whole move comes with the SPEF, yet no clock net changed its capacitance: the resistance or the timer's reading of the SPEF must differ."
  }
  exit 0
}

# WIRE FINGERPRINT
# The whole opcode and data sequence, which holds the layer, via and pin ids; the entry count and the length in um
# of the points' paths, for the report.
proc wire_figures {wire} {
  if {$wire eq "NULL"} {
    return {entries 0 length 0.0 sequence {}}
  }
  set sequence {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend sequence [$wire getOpcode $index] [$wire getData $index]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  $decoder -delete
  list entries $count length [um $length] sequence $sequence
}

# ONE DATABASE
if {$::env(CHECK_PART) eq "nets"} {
  set stage $::env(CHECK_DATABASE)
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]

  # CLOCK NETS
  set kinds {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
      dict lappend kinds $name type
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk})} {
        dict lappend kinds $name sink
        break
      }
    }
  }
  foreach port {clk axil_clk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set next {}
      foreach net $pending {
        if {[dict exists $kinds [$net getName]] && "tree" in [dict get $kinds [$net getName]]} continue
        dict lappend kinds [$net getName] tree
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set pending $next
    }
  }

  set clock {}
  dict for {name labels} $kinds {
    set net [$block findNet $name]
    set connections [lmap bterm [$net getBTerms] { $bterm getName }]
    set cells {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend connections [$inst getName]/[[$iterm getMTerm] getName]
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set clock $name [list kinds $labels connections [lsort $connections] cells [lsort -unique $cells] \
      wire [wire_figures [$net getWire]]]
  }

  # Every net by the checksums of its sequence and of its pins.
  set wires {}
  foreach net [$block getNets] {
    set figures [wire_figures [$net getWire]]
    set connections [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      lappend connections [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set wires [$net getName] [list [dict get $figures entries] [zlib crc32 [dict get $figures sequence]] \
      [zlib crc32 [lsort $connections]]]
  }

  set file [open $work/$::env(CHECK_NAME).figures w]
  puts $file [list clock $clock wires $wires]
  close $file
  exit 0
}

# ONE DATABASE WITH ONE SPEF
set database $::env(CHECK_DATABASE)
set parasitics $::env(CHECK_SPEF)
set file [open $work/$database.nets.figures]
set clock_nets [dict get [read $file] clock]
close $file

read_slow_views
read_db $build_dir/$database.odb
set_layer_parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
read_spef $parasitics

# UNANNOTATED NETS
# The report names each net by its driver, a pin or an input port, and the parasitics of a net with some pins
# missing from the SPEF count as unannotated too. It also names the outputs of the tree's dummy loads, which drive
# no net and are skipped.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unannotated {}
set headings 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
    incr headings
  } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    set port [[ord::get_db_block] findBTerm $driver]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
      if {$net ne "NULL"} {
        dict set unannotated [get_full_name $net] 1
      }
    } elseif {$port ne "NULL"} {
      dict set unannotated [[$port getNet] getName] 1
    } else {
      error "report_parasitic_annotation names $driver, which is no pin or port"
    }
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {$headings != 2} {
  error "report_parasitic_annotation gave $headings of its two counts"
}
set unannotated_clock 0
foreach name [dict keys $unannotated] {
  if {[dict exists $clock_nets $name]} {
    incr unannotated_clock
  }
}
dict set figures unannotated [list nets [dict size $unannotated] clock $unannotated_clock]

# LATENCY
# As in check_clocks: midway between the early and late rising arrival at the register clock pins, macros and
# clock gates left out.
set macros {}
foreach master $macro_masters {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    dict set macros [get_full_name $inst] 1
  }
}
set pins {}
foreach clock {clk axil_clk} {
  set times {}
  foreach inst [all_registers -clock $clock -edge_triggered -cells] {
    set name [get_full_name $inst]
    if {[dict exists $macros $name]} continue
    set pin [get_pins -of_objects $inst -filter "is_clock == 1"]
    set domain($name) $clock
    set register_cell($name) $inst
    set clock_pin($name) $pin
    set time [latency $pin]
    dict set pins [get_full_name $pin] $time
    lappend times $time
  }
  if {![llength $times]} {
    error "no register on $clock"
  }
  dict set figures latency $clock [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
    [tcl::mathfunc::max {*}$times]]
}
dict set figures pins $pins

# CROSSING REGISTERS
set crossing [crossing_latency [array get domain] [array get register_cell] [array get clock_pin]]
if {[lindex $crossing 0] == 0 || [lindex $crossing 2] == 0} {
  error "no crossing register"
}
dict set figures crossing $crossing

set file [open $work/$::env(CHECK_NAME).figures w]
puts $file $figures
close $file
