# The top's global routing stage: the shared stage (flow/lib/groute.tcl) with
# its hold repair bounded at two passes over the failing endpoints.
#
# On the floorplan of 90eaa3d the hold repair against the global routes met
# 852 endpoints (worst -49.6 ps). By its 280th iteration the TNS stood at
# -321 ps with the worst endpoint at -26.9 ps (the spine's credit_error[0]
# register, fed from a partition's credit_error[0] output, with over 800 ps
# of setup slack), and it then ran pass after pass for over 20 minutes,
# adding about a buffer an iteration without changing either figure. Its
# passes ended near iterations 190 (TNS -494 ps), 250 (-333 ps) and 500
# (-321 ps). A bound on iterations (-max_iterations 300) did not stop it;
# the resizer bounds the hold loop by passes (-max_passes). Two passes take
# nearly all that it gained; what it leaves is read at the final stage.
set top_hold_passes 2
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -max_passes $::top_hold_passes
    }
    puts "repair_timing $args"
    rsz_repair_timing {*}$args
}
source flow/lib/groute.tcl
