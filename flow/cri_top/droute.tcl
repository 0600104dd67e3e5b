# The top's detailed routing stage
#
# As flow/lib/droute.tcl without its ECO round (the top has none), with the
# router's marker report also written every fourth iteration
# ($build/8_droute.drc.rpt-<iteration>.rpt), so that markers that stay put
# through many iterations can be found while the run goes on.
source flow/lib/openroad.tcl
source flow/lib/route.tcl
load_stage 7_groute

set report $build/8_droute.drc.rpt
foreach old [glob -nocomplain $report*] {
    file delete -force $old
}
set margin_blocks [margin_obstructions]
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 4
set drc_count 0
if {[file exists $report]} {
    set file [open $report]
    set drc_count [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "detailed route: $drc_count violations"
remove_obstructions $margin_blocks

# The kit has no antenna diode, so a violation here is a fault to fix in the
# layout, not one the flow can repair.
set antenna_nets [check_antennas -report_file $build/8_droute.antenna.rpt]
place_fillers

# The router reports what it left: any count but zero stops the flow.
puts "8_droute: $drc_count violations, $antenna_nets antenna nets"
save_stage 8_droute
check_core_routing
if {$drc_count} {
    utl::error FLW 5 "detailed routing left $drc_count violations ($report)"
}
