# Synthesis in Yosys: yosys -c flow/lib/synth.tcl, with BLOCK and BUILD set
yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)

# cells and macros as black boxes
set libs [kit_libs slow $vt_list]
foreach lib $libs {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach macro $macros {
    read_liberty -lib -overwrite -setattr liberty_cell [macro_lib $macro]
}

# RTL
set blackboxes {}
foreach macro $macros {
    lappend blackboxes --blackboxed-module $macro
}
read_slang --top $design --ignore-assertions {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design

# generic synthesis
# The adders keep Yosys's own carry chains, since the kit's full-adder map was
# slower at this clock.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops take the names of the registers they drive, so that equivalence
# finds them again after the scan swap.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_libs slow [lindex $vt_list 0]] end] {*}$dont_use_args
opt

# logic
set first_vt [lindex $vt_list 0]
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $file "set_load 3.898"
close $file
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_period

# clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_vt H -locell TIELOx1_ASAP7_75t_$first_vt L
insbuf -buf BUFx2_ASAP7_75t_$first_vt A Y
check -assert -mapped
foreach macro $macros {
    lappend lib_args -liberty [macro_lib $macro]
}
tee -o $build/1_synth.stat stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
