# cri_part clock tree

# Flat timing across both levels read hold 4 to 6 ps worse than the block
# alone, so hold is repaired with margin.
set hold_margin 10

# Clock wires are estimated on M5, whose resistance is well under the
# platform's mixed-layer figure.
set_wire_rc -clock -layer M5

# The builder would put the queue macros on a tree of their own, clocked well
# before the flops. They leave the net while the tree is built and then join
# the register tree at the leaf net of the nearest ungated flop.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable -dont_use_dummy_load
repair_clock_nets

# A leaf is ungated when its buffers lead back to the clock port with no
# clock gate on the way.
proc ungated {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock getNet]
    if {$net ne "NULL" && [ungated $net]} {
        lappend leaves [concat [$clock getAvgXY] [list $net]]
    }
}
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf found leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
