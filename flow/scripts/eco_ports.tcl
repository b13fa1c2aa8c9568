source flow/lib.tcl
source flow/backend_settings.tcl
source flow/scripts/eco_steps.tcl

open_routed_stage 10_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $build_dir/10_eco.spef
read_spef -corner fast $build_dir/10_eco.spef
set block [ord::get_db_block]
set masters [cell_masters]
set ::SIGNOFF_MODE func
source $sdc_file
global_route -start_incremental
set changed 0

# PORT BUFFERS
# Every input reaches logic through a buffer of its own. The scan inputs are stitched straight to their first flop,
# which the released block's hold repair happened to buffer, and the compact block's did not for scan_in[0].
set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {$buffered || ![llength $loads]} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_[regsub -all {\W} $name _]]
  set output [odb::dbNet_create $block port_buffer_net_[regsub -all {\W} $name _]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm [lindex $port_buffer 1]] connect $net
  [$buffer findITerm [lindex $port_buffer 2]] connect $output
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer on $name for [llength $loads] loads"
  incr changed
}

# PORT REGISTER ARRIVALS
# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival. A channel
# register whose tap could not meet the mean at the tree stage gets delay buffers on its clock pin, one for each
# step that it lies early by beyond that limit less the margin.
set clock_port_margin 10            ;# ps
set clock_port_step 15              ;# ps, about one BUFx4f at SS
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk|axil_clk|scan_en)$}]
set registers {}
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
  dict set registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  dict set registers [get_full_name [$pin instance]] 1
}
puts "[dict size $registers] port registers"
foreach clock {clk axil_clk} {
  set mean [mean_clock_arrival $clock slow]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {0.05 * $period - $clock_port_margin}]
  foreach register [dict keys $registers] {
    set clock_pin $register/CLK
    if {[get_pins -quiet $register/SI] eq ""} continue
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $clock_pin] vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} continue
    set offset [expr {[dict get $arrivals $clock slow] * 1e12 - $mean}]
    if {$offset >= -$limit} {
      if {$offset > $limit} {
        puts [format "port register %s: %.1f ps late at SS against a mean of %.1f ps, not mended" $register $offset $mean]
      }
      continue
    }
    set count [expr {int(ceil((-$offset - $limit) / $clock_port_step))}]
    puts [format "port register %s: %.1f ps early at SS against a mean of %.1f ps, %d delay buffers" $register \
      $offset $mean $count]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins $clock_pin] -buffer_cell $clock_tap_buffer -buffer_name port_clock_buffer \
        -net_name port_clock_net
    }
    incr changed
  }
}

if {$changed} {
  repair_timing_both_views
} else {
  puts "10_ports: nothing to mend"
  save_stage 10_ports
  exit
}

# LEGALISATION AND ROUTING
legalize_edits $masters
route_again 10_ports
