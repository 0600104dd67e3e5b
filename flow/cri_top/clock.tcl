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
# and join the ungated register tree after it (below).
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
# Leaf clusters are kept to 30 um across. With the builder's default, one
# BUFx12 leaf of the configuration holding registers' gated clock spanned
# 21 x 42 um with 14 registers, and they read 77.3 ps of clock slew at TT
# routed, against 60 (runs/margin_rebuild.rst).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# descriptor macros back on the register tree
# Only a leaf of the ungated register tree will do: a leaf whose input
# reaches the clock port through buffers alone. The tree of the clock gates
# and partitions (clkbuf_leaf_*_clk) is left out: it holds the delay chains
# that balance the partitions. Taking any clkbuf_leaf_* once put both
# tables on a walker's gated clock (see flow/cri_top/eco.tcl).
set port_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set leaf_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_*_clk_regs [$inst getName]] && [ungated_leaf $inst $port_net]} {
        lappend leaf_buffers $inst
    }
}
if {![llength $leaf_buffers]} {
    utl::error FLW 9 "no leaf buffer of the ungated clock tree found"
}
# Each table's two clock pins get a buffer of their own, driven from the
# ungated tree two levels above the nearest leaf buffer's input, so that the
# table is clocked about two buffer stages before the registers that write
# it. The tables need about 50 ps of hold on every input; hung on a leaf
# with the registers, the clock tree stage's hold repair put 462 buffers in
# chains right at the two tables' 288 input pins (3,227 of its 6,298 hold
# buffers west of x = 45 um), and global routing then congested at table A
# (runs/clean_rebuild.rst). The partition clocks its queue macros the same
# way (flow/cri_part/clock.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc buffer_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [[[$driver getInst] findITerm A] getNet]
}
foreach macro [lsort -unique [lmap entry $macro_clock_pins {[lindex $entry 0] getInst}]] {
    set pins {}
    foreach entry $macro_clock_pins {
        set iterm [lindex $entry 0]
        if {[$iterm getInst] eq $macro} {
            lappend pins $iterm
        }
    }
    set box [$macro getBBox]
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
    set source [[$nearest findITerm A] getNet]
    foreach level {1 2} {
        set upper [buffer_input $source]
        if {$upper eq ""} {
            utl::error FLW 11 "[$macro getName]: the tree above [$nearest getName] has no buffer $level levels up"
        }
        set source $upper
    }
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_macro_$name]
    $buffer setLocation [expr {int([$box xMax] + 2 * $dbu)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $source
    set leaf_net [odb::dbNet_create $block clknet_macro_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $pins {
        $iterm connect $leaf_net
    }
    puts "[$macro getName] clocks on [$buffer getName] from [$source getName] (nearest leaf [$nearest getName])"
}

# trunk wires
# The tree builder leaves trunk wires of up to 123 um on one buffer (its
# repair limit is 151 um): clknet_2_1__leaf_clk_regs drives nine leaf
# buffers across the west end, whose inputs read 133 ps of slew at SS on
# the tree's estimate and 205 ps routed (layout of 8c6a4ba). A leaf buffer
# with such an input is slow and gives its registers a slow edge: the whole
# leaf of u_retire.retire_valid came 67 ps late against the port registers'
# mean, over the port skew limit, and its neighbours read up to 98 ps of
# clock slew. Buffering clock wires longer than 60 um put 23 buffers in 10
# nets and brought the worst clock buffer input to 66 ps on the estimate.
set_wire_rc -clock -layer M5
repair_clock_nets -max_wire_length 60

# leaf nets
# Leaves are split where the estimate at SS reads more than clock_split_slew
# at a register, or where a register lies more than clock_split_distance from
# its leaf buffer: the routed top read 1.05 times the estimate's clock slew
# at the median and 1.13 at the 90th percentile, SS about 1.1 times TT, and
# the routed wire to a register 40 um from its leaf (the sector generator's
# load_slot_q[4]) three times its estimate. A split leaf keeps its buffer for
# the registers nearer to it; a second buffer of the same kind, driven from
# the same net, takes the others from their centroid, so both stand at the
# same level of the tree.
set clock_split_slew 50
set clock_split_distance 25
proc leaf_split_candidates {block limit distance} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set leaf 0
                break
            }
            lappend sinks $iterm
        }
        if {!$leaf || [llength $sinks] < 2} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set worst 0
        set far 0
        foreach iterm $sinks {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [[$iterm getInst] getLocation] x y
            if {(abs($x - $dx) + abs($y - $dy)) > $distance * $dbu} {
                incr far
            }
        }
        if {$worst > $limit || $far} {
            lappend found [list $net $driver $sinks]
        }
    }
    return $found
}
# two groups about the two sinks farthest apart, a few rounds of k-means
proc leaf_split_groups {sinks} {
    set points {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $x $y $iterm]
    }
    set best -1
    foreach a $points {
        foreach b $points {
            set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$d > $best} {
                set best $d
                set centres [list [lrange $a 0 1] [lrange $b 0 1]]
            }
        }
    }
    for {set round 0} {$round < 8} {incr round} {
        set groups {{} {}}
        foreach p $points {
            set d0 [expr {abs([lindex $p 0] - [lindex $centres 0 0]) + abs([lindex $p 1] - [lindex $centres 0 1])}]
            set d1 [expr {abs([lindex $p 0] - [lindex $centres 1 0]) + abs([lindex $p 1] - [lindex $centres 1 1])}]
            set g [expr {$d1 < $d0}]
            lset groups $g [concat [lindex $groups $g] [list $p]]
        }
        set centres {}
        foreach g $groups {
            set sx 0
            set sy 0
            foreach p $g {
                set sx [expr {$sx + [lindex $p 0]}]
                set sy [expr {$sy + [lindex $p 1]}]
            }
            set n [expr {max(1, [llength $g])}]
            lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
    return [list $groups $centres]
}
set_propagated_clock [all_clocks]
set splits 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set candidates [leaf_split_candidates $block $clock_split_slew $clock_split_distance]
    if {![llength $candidates]} {
        break
    }
    foreach entry $candidates {
        lassign $entry net driver sinks
        set inst [$driver getInst]
        lassign [$inst getLocation] dx dy
        lassign [leaf_split_groups $sinks] groups centres
        # the group whose centre is farther from the buffer moves
        set far_group 1
        if {abs([lindex $centres 0 0] - $dx) + abs([lindex $centres 0 1] - $dy)
                > abs([lindex $centres 1 0] - $dx) + abs([lindex $centres 1 1] - $dy)} {
            set far_group 0
        }
        set moving [lindex $groups $far_group]
        if {![llength $moving] || [llength $moving] == [llength $sinks]} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_${splits}_$name]
        lassign [lindex $centres $far_group] cx cy
        $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        [$buffer findITerm A] connect [[$inst findITerm A] getNet]
        set new_net [odb::dbNet_create $block clknet_split_${splits}_$name]
        $new_net setSigType CLOCK
        [$buffer findITerm Y] connect $new_net
        foreach p $moving {
            set iterm [lindex $p 2]
            $iterm disconnect
            $iterm connect $new_net
        }
        puts "[$net getName]: [llength $moving] of [llength $sinks] registers moved to [$buffer getName]"
        incr splits
    }
}
puts "clock leaves split: $splits"
estimate_parasitics -placement

# The clock tree stage's hold repair may use the kit's delay cells.
source flow/cri_top/hold_cells.tcl
