# The top's global routing stage: the shared stage (flow/lib/groute.tcl)
# without its hold repair.
#
# On the floorplan of 90eaa3d the hold repair against the global routes met
# 852 endpoints (worst -49.6 ps). By its 280th iteration the TNS stood at
# -321 ps with the worst endpoint at -26.9 ps (the spine's credit_error[0]
# register, fed from a partition's credit_error[0] output, with over 800 ps
# of setup slack), and it then ran on for over 20 minutes, adding about a
# buffer an iteration without changing either figure. Neither a bound on
# iterations (-max_iterations 300) nor one on passes (-max_passes 2) stopped
# it. The clock tree stage has repaired hold on placement's wire estimates
# (+1.4 ps); what the routed wires leave is read at the final stage.
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        puts "repair_timing $args: skipped at the top's global routing"
        return
    }
    puts "repair_timing $args"
    rsz_repair_timing {*}$args
}

# The incremental routes after each repair may end with overflow. On the
# tables' new clocks (3b793da) the full route needed 28 of its 30 extra
# iterations to reach no overflow, and the incremental route after a slew
# repair that changed nothing then stopped the stage with GRT-0232. The top's
# incremental routes therefore allow congestion, and the stage prints the
# overflow that each leaves (from its congestion report), for the detailed
# router to judge.
rename global_route grt_global_route
proc global_route {args} {
    if {"-end_incremental" ni $args} {
        return [grt_global_route {*}$args]
    }
    grt_global_route {*}$args -allow_congestion
    set index [lsearch $args -congestion_report_file]
    if {$index >= 0} {
        set file [lindex $args [expr {$index + 1}]]
        set count 0
        if {[file exists $file]} {
            set handle [open $file]
            set count [regexp -all -line {^violation type} [read $handle]]
            close $handle
        }
        puts "incremental global route: $count congested edges left ($file)"
    }
}
source flow/lib/groute.tcl
