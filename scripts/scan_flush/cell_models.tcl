# Cell models from the kit's slow-corner Liberty files: yosys -c, with BLOCK,
# SCAN_FLUSH_CELLS (one master a line) and SCAN_FLUSH_MODELS set
yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

# Cells whose function Yosys can't read, the clock gate among them, come out
# without a model and get their own.
foreach lib [kit_libs slow $vt_list] {
    read_liberty -ignore_miss_func $lib
}

set file [open $::env(SCAN_FLUSH_CELLS)]
set used [split [string trim [read $file]] \n]
close $file
select {*}$used
write_verilog -noattr -selected $::env(SCAN_FLUSH_MODELS)
