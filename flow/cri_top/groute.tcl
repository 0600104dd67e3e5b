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

# The incremental routes after each repair are replaced by full routes. On
# the tables' ungated clocks (3b793da) the first full route needed 28 of its
# 30 extra iterations and left three congested edges at table A's pin edge;
# the incremental route after a slew repair that had changed nothing then
# stopped the stage with GRT-0232, with -allow_congestion as well (04a78cd).
# A full route after a repair is skipped when the repair changed no cell.
# Each prints the congested edges that it leaves (from its report), for the
# detailed router to judge.
proc design_signature {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    }
    return [join $cells]
}
# The top keeps half of M2 rather than the shared stage's 60%. With 60% the
# first route left three congested edges at table A's pin edge (capacity 1,
# usage 2), the repairs' route updates then stopped with GRT-0232, and the
# route needed 28 of its 30 extra iterations; with half, a trial route of
# the same database used 40.7% of the resources instead of 45.1% and left
# no congested edge.
rename set_global_routing_layer_adjustment grt_set_layer_adjustment
proc set_global_routing_layer_adjustment {layer share} {
    if {$layer eq "M2"} {
        set share 0.5
    }
    grt_set_layer_adjustment $layer $share
}
rename global_route grt_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        return
    }
    if {"-end_incremental" ni $args} {
        grt_global_route {*}$args
        set ::routed_signature [design_signature]
        return
    }
    set index [lsearch $args -congestion_report_file]
    set file [lindex $args [expr {$index + 1}]]
    if {[design_signature] eq $::routed_signature} {
        puts "global route after repair: no cell changed, the routes stand"
        return
    }
    grt_global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $file
    set ::routed_signature [design_signature]
    set count 0
    if {[file exists $file]} {
        set handle [open $file]
        set count [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    puts "global route after repair: $count congested edges left ($file)"
}
source flow/lib/groute.tcl
