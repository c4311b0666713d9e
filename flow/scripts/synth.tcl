yosys -import

set level $::env(LEVEL)
set out build/$level
source build/kit/kit.tcl
source flow/config/$level.tcl
source flow/scripts/files.tcl
file mkdir $out

# libraries
# every flavour is known for cells that the RTL names, mapping is RVT at the slow corner
foreach lib $kit_libs(ss) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $kit_macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set liberty_args {}
foreach lib $kit_rvt_libs(ss) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $kit_dont_use {
    lappend dont_use_args -dont_use $cell
}

# read
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions]
foreach module [concat $design_macros $design_blackboxes] {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[design_files $design_json]
hierarchy -check -top $design_top

# generic synthesis
scratchpad -set flatten.separator /
synth -top $design_top -flatten -run :fine
synth -top $design_top -flatten -noabc -run fine:check
opt_clean -purge
tee -o $out/synth_generic.txt stat

# clock gating
# only banks of four or more flops get a gate, smaller ones keep the enable mux
clockgate -pos $kit_clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops, then logic for delay at the core clock period
yosys rename -wire
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero
# the default abc script maps by structure and ignores the delay target here, so the mapping is
# repeated over restructured choices and SOP-balanced logic, then buffered and sized against the period
set abc_script "+strash;&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
abc -D $synth_clock_period -script $abc_script {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf {*}$kit_buffer

# reports
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
