yosys -import
source flow/settings.tcl
set netlist $::env(MODEL_NETLIST)
set out $::env(MODEL_FILE)

# CELLS OF THE NETLIST
set file [open $netlist]
set text [read $file]
close $file
set used [lsort -unique [lmap cell [regexp -all -inline -line {^\s*\w+_ASAP7_75t_\w+(?=\s)} $text] { string trim $cell }]]

# Modules that the project already models are left to tb/models.
set modeled {}
foreach path [glob tb/models/*.v] {
  set file [open $path]
  lappend modeled {*}[lmap {match name} [regexp -all -inline {\mmodule\s+(\w+)} [read $file]] { set name }]
  close $file
}

# CLOCK GATES
# Liberty gives the ICG only as a state table, which Yosys does not read, so every other size takes the body of
# the project's own ICGx2 model.
set file [open tb/models/ICGx2_ASAP7_75t_L.v]
set gate_model [read $file]
close $file

# Taps, fill and decap have no Liberty view and no signal pin.
set written {}
set cells {}
foreach cell $used {
  if {$cell in $modeled} continue
  if {[string match ICG* $cell]} {
    append written [string map [list ICGx2_ASAP7_75t_L $cell] $gate_model]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    append written "\nmodule $cell;\nendmodule\n"
  } else {
    lappend cells $cell
  }
}

# FUNCTIONAL MODELS
# Functions, flip-flops and latches come from the slow corner's Liberty.
foreach lib $cell_libs(slow) {
  read_liberty -ignore_miss_func -ignore_miss_dir $lib
}

tee -q -o $out.modules ls
set file [open $out.modules]
set known [lrange [regexp -all -inline {\S+} [read $file]] 2 end]
close $file
set missing [lmap cell $cells { if {$cell in $known} continue; set cell }]
if {[llength $missing]} {
  error "no Liberty model for [join $missing {, }]"
}

select -none
foreach cell $cells {
  select -add $cell
}
write_verilog -noattr -selected $out

set file [open $out a]
puts -nonewline $file $written
close $file
puts "cell models: [llength $cells] from Liberty, [llength [regexp -all -inline {\mmodule\s} $written]] others, written to $out"
