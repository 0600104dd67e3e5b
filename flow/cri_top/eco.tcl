# cri_top's own ECO edit, sourced by flow/lib/eco.tcl before the repairs.
#
# The clock tree stage hangs the descriptor tables' clock pins on the nearest
# leaf buffer after the tree is built. Up to 923bf40 it took any buffer named
# clkbuf_leaf_*, and both tables landed on leaves of a walker's gated clock
# (u_walk_gate.gated_clk): sign-off's equivalence check found their rclk and
# wclk different from the synthesised netlist, and every bench run failed on
# the final netlist. Here each table clock pin that is not on the ungated
# tree of the clock port (driven by a buffer whose input reaches the port
# through buffers alone) moves to the nearest leaf buffer that is. On a
# database of ab4fa99 or later no pin moves.
proc ungated_leaf {inst port_net} {
    set seen 0
    set current $inst
    while {$seen < 64} {
        incr seen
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

set port_net [[$block findBTerm $clock_port] getNet]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [ungated_leaf $inst $port_net]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    utl::error FLW 8 "no leaf buffer of the ungated clock tree found"
}
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        # Already on the ungated tree: a leaf, or the table's own clock
        # buffer that the clock tree stage adds since ab4fa99.
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
            && [ungated_leaf $driver $port_net]} {
            continue
        }
        set box [$inst getBBox]
        set nearest ""
        set best 1e12
        foreach leaf $leaves {
            set leaf_box [$leaf getBBox]
            set distance [expr {abs([$leaf_box xMin] - [$box xMax]) + abs([$leaf_box yMin] - [$box yMin])}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        set old [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        puts "ECO: [$inst getName]/$pin moved from $old to [[[$nearest findITerm Y] getNet] getName]"
        incr moved
    }
}
puts "ECO: $moved descriptor table clock pins moved to the ungated register tree"
