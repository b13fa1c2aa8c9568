yosys -import
source flow/settings.tcl
set out $build_dir/1_synth

# LIBRARIES
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang --threads $threads --top $design {*}$rtl_files
hierarchy -check -top $design
yosys proc
flatten

# Name every flop after the register bit that it holds, so that scripts find them by name. Only the register
# wires keep public names through mapping, because opt_clean names an aliased net after a public wire first.
setattr -set register 1 t:\$dff {%co:+[Q]} w:* %i
# The version bits keep their names too, since the integration notes name each bit's net.
setattr -set register 1 w:u_register_file.version
yosys rename -hide w:* a:register %d
setattr -set keep 1 t:ICG* t:TIE*
foreach master $macro_masters {
  setattr -set keep 1 t:$master
}

# GENERIC SYNTHESIS
# -nordff keeps registers in front of case tables where the RTL put them, so their names survive.
synth -top $design -flatten -noabc -nordff
opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*DFF*

# MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

set constraints $out.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $port_buffer 0]"
puts $file "set_load $abc_load"
close $file

setundef -zero
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge

# REPORTS
tee -o $out.check.rpt check -assert -mapped
tee -o $out.stat.rpt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out.v
