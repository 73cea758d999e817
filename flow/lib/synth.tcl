# Synthesis

source flow/wfq/setup.tcl
source flow/lib/kit.tcl
yosys -import

set out $::env(FLOW_BUILD)
set libraries [kit_liberty [dict get $kit_corners slow]]
set liberty_args {}
foreach path $libraries {
  lappend liberty_args -liberty $path
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read the cells as black boxes
read_liberty -lib -overwrite {*}$libraries

# Read the RTL
set slang_args [list --top $design_top --ignore-assertions]
dict for {name value} $design_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$design_files
hierarchy -check -top $design_top

# Elaborate flat, without the stock adder map or early ABC
synth -flatten -top $design_top -run :fine
synth -top $design_top -run fine: -noabc
opt -purge

# Name every register after the signal it holds
splitnets
yosys rename -wire t:*DFF*

# Gate the clocks of enabled registers; scan stitching connects the test enable
clockgate -pos {*}$synth_clock_gate -tie_lo $synth_clock_gate_test -min_net_size $synth_clock_gate_min_flops

# Map registers to cells that have a scan twin
set sequential [lindex $libraries [lsearch -glob $libraries *SEQ_[lindex $kit_vts 0]VT_*]]
dfflibmap -liberty $sequential {*}$dont_use_args
opt

# Map logic for delay at the slow corner
set constraint_file [file join $out synth.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
abc -D $synth_clock_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
splitnets
opt_clean -purge
check -assert -mapped

# Count and write
tee -o [file join $out synth_stat.txt] stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec [file join $out synth.v.tmp]
file rename -force [file join $out synth.v.tmp] [file join $out synth.v]
