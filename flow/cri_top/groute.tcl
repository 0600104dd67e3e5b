# The top's global routing stage: the shared stage (flow/lib/groute.tcl) with
# its hold repair bounded.
#
# On the floorplan of 90eaa3d the hold repair against the global routes met
# 852 endpoints (worst -49.6 ps). By its 280th iteration the TNS stood at
# -321 ps with the worst endpoint at -26.9 ps (the spine's credit_error[0]
# register, fed from a partition's credit_error[0] output, with over 800 ps
# of setup slack), and it then ran pass after pass for over 20 minutes,
# adding about a buffer an iteration without changing either figure. The
# bound stops it where it stopped gaining; what it leaves is read at the
# final stage.
set top_hold_iterations 300
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
    if {"-hold" in $args} {
        lappend args -max_iterations $::top_hold_iterations
    }
    rsz_repair_timing {*}$args
}
source flow/lib/groute.tcl
