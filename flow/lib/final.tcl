# Final stage: the routed database and DEF, extraction and the routed timing
# The routed stage that it reads is FROM (8_droute, or a level's ECO stage).
source flow/lib/openroad.tcl
load_stage $::env(FROM)
set block [ord::get_db_block]

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 9_final
write_def $build/9_final.def
write_verilog $build/9_final.v

# The kit has one set of extraction rules for every corner.
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_final.spef
}
# the SDC after the parasitics, as in the global routing stage; the report
# reads the SDC without the flow's hold margins
read_constraints 0

# The scan enable is held at 0 here, as in the functional sign-off mode.
foreach port $flow_free_ports {
    set_case_analysis 0 [get_ports $port]
}
set report $build/9_final.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "routed, functional: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]

# cells, fillers and taps aside
set placed 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
        continue
    }
    incr placed
    if {[string match *_SL $name]} {
        incr slvt
    }
}
puts "cells: $placed placed, $slvt SLVT"
