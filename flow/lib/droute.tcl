# Detailed routing stage: tracks, fillers, and the antenna check
source flow/lib/openroad.tcl
load_stage 7_groute
set block [ord::get_db_block]

set margin_blocks [margin_obstructions]
detailed_route -output_drc $build/8_droute.drc.rpt -output_maze $build/8_droute.maze.log \
    -droute_end_iter 64 -verbose 1

remove_obstructions $margin_blocks

# The kit has no antenna diode, so a violation here is a fault to fix in the
# layout, not one the flow can repair.
set antenna_nets [check_antennas -report_file $build/8_droute.antenna.rpt]

# fillers in every gap, in the flavour of the cells around them
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The router reports what it left: any count but zero stops the flow.
set drc_count 0
if {[file exists $build/8_droute.drc.rpt]} {
    set drc [open $build/8_droute.drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "detailed route: $drc_count violations, $antenna_nets antenna nets"
save_stage 8_droute
check_core_routing
if {$drc_count} {
    utl::error FLW 5 "detailed routing left $drc_count violations ($build/8_droute.drc.rpt)"
}
