# The top's global routing stage: the shared stage (flow/lib/groute.tcl) with
# the top's bounded hold repair (flow/cri_top/hold.tcl), which may use the
# kit's delay cells (flow/cri_top/hold_cells.tcl).
source flow/cri_top/hold_cells.tcl
source flow/cri_top/hold.tcl

# The top keeps half of M2 rather than the shared stage's 60%. On the
# tables' ungated clocks (3b793da), with 60% the first route needed 28 of its
# 30 extra iterations and left three congested edges at table A's pin edge
# (capacity 1, usage 2). The route updates after the slew repair then
# stopped the stage with GRT-0232, with -allow_congestion too (04a78cd).
# Full routes in place of the incremental ones (03984c5) got past it, but
# rerouted every net after the setup repair, which left setup at -92.5 ps
# where the repair had reached +0.6 ps. With half of M2 the first route
# wrote no congestion report (40.7% of the resources used instead of
# 45.1%, 22 extra iterations), so the shared stage's incremental routes
# serve again.
rename set_global_routing_layer_adjustment grt_set_layer_adjustment
proc set_global_routing_layer_adjustment {layer share} {
    if {$layer eq "M2"} {
        set share 0.5
    }
    grt_set_layer_adjustment $layer $share
}

source flow/lib/groute.tcl
