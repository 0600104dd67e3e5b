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
source flow/lib/groute.tcl
