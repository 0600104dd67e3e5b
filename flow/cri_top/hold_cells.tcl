# The kit's delay cells for the top's hold repair
# The flow bars every *xp* cell (dont_use in flow/cri_top/setup.tcl), and
# with them the kit's delay cells HB1xp67 to HB4xp67, so hold repair built
# its delays from BUFx2, about 13 ps a cell at FF. On the top of f9ece39 that
# took 7,294 hold cells, 2,449 of them within 20 um of the west edge, where
# the descriptor inputs enter and the intake's registers sit (592 on the
# desc_data inputs alone, 4 to 7 a path). In the 10 um bins there, 82 to 86%
# of the area was in cells, with up to 3,400 pins a bin, and the detailed
# route still left 1,069 violations after seven passes of up to 25 minutes;
# after its second pass the most crowded bins were those at the west edge
# (runs/top_hold_cells.rst). HB4xp67 gives about 36 ps at FF on 0.10 um2,
# against BUFx2's 13 ps on 0.073 um2, so a path takes about a third of the
# cells and pins. Hold repair alone may use the RVT delay cells; every other
# step of the flow keeps them barred.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
rename repair_timing rsz_repair_timing_cells
proc repair_timing {args} {
    if {"-hold" ni $args} {
        return [uplevel 1 [list rsz_repair_timing_cells {*}$args]]
    }
    unset_dont_use $::hold_delay_cells
    set code [catch {uplevel 1 [list rsz_repair_timing_cells {*}$args]} message options]
    set_dont_use $::hold_delay_cells
    return -options $options $message
}
