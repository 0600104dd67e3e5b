# cri_top clock tree
# clk enters on the west edge at the middle of the corridor, and the tree runs
# east along the corridor to the spine's registers and to the four partition
# clock pins. pclk stays inside the west end, where the APB registers sit.

# Clock wires are estimated on M5, whose resistance is near the routed
# tree's, since the platform's default is several times higher.
set_wire_rc -clock -layer M5

# descriptor macros
# The tree builder puts macros on a tree of their own, which clocked a top's
# SRAM 150 ps before its flops. Their clock pins leave the net for the build
# and join the register tree's nearest leaf buffer after it.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# tree
# Each partition pin is a sink with the insertion delay that its view gives
# (its min and max clock tree paths), which the tree builder takes by default,
# so the tree reaches the partitions that much earlier than the spine's flops
# and both levels' registers are clocked together.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# descriptor macros back on the register tree
# Only a leaf of the ungated tree will do: a leaf whose input reaches the
# clock port through buffers alone. Taking any clkbuf_leaf_* once put both
# tables on a walker's gated clock (see flow/cri_top/eco.tcl).
proc ungated_leaf {inst port_net} {
    set current $inst
    for {set seen 0} {$seen < 64} {incr seen} {
        set input ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return 0
        }
        if {[$input getName] eq [$port_net getName]} {
            return 1
        }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set current $driver
    }
    return 0
}
set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst $port_net]} {
        lappend leaf_buffers $inst
    }
}
if {![llength $leaf_buffers]} {
    utl::error FLW 9 "no leaf buffer of the ungated clock tree found"
}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_net
    set box [[$iterm getInst] getBBox]
    set nearest ""
    set best 1e12
    foreach leaf $leaf_buffers {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - [$box xMax]) + abs([$leaf_box yMin] - [$box yMin])}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    $iterm connect [[$nearest findITerm Y] getNet]
}
