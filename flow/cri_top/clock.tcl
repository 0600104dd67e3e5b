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
# same level of the tree. The routed top of af9a171 (flow of 879b5dc) read
# 63.1 ps of clock slew at TT, over the 60 ps limit, on a walker leaf of 30
# registers within 19 x 13 um whose estimate at SS was 49.9 ps, just under
# the 50 ps then used; a dense leaf of 30 reads up to 1.47 times its estimate
# routed, so leaves split from 45 ps.
set clock_split_slew 45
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

# late branches of the register trees
# The tree builder balances its leaves before repair_clock_nets buffers the
# long wires, so a leaf far from its tree's centre comes late by the delay of
# those buffers. The register tree's centre lies east of x = 90 um, and the
# leaves at the west edge, where the intake's and the retire unit's port
# registers sit, came 56 to 100 ps over the clk registers' mean at SS on the
# estimate (clkbuf_leaf_3_clk_regs with u_intake.input_valid_q behind three
# wire buffers from a level-2 buffer 132 um east), and the routed top read
# 80.4 ps of port skew at SS against 62.5 (RTL of af9a171, flow of 879b5dc).
# For each leaf whose registers' mean latency at SS exceeds the mean of every
# clk register by more than clock_late_limit, the topmost of the wire buffers
# above it is hung again on the tree net one, two or three levels further up,
# whichever brings the mean of every register below it nearest the overall
# mean; its own net stays if none is nearer.
set clock_late_limit 25e-12
proc clock_input_net {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}
proc clock_net_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$driver getInst]
}
proc wire_buffer {inst} {
    return [expr {$inst ne "" && [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]}]
}
# register clock pins below a buffer, through buffers
proc clock_pins_below {inst} {
    set pins {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
            lappend pins {*}[clock_pins_below $load]
        } elseif {![[$load getMaster] isBlock]} {
            lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
proc branch_latency {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin $pins {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
            continue
        }
        set vertex [lindex [[lindex $found 0] vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set arrivals [::clock_arrival::at_vertex $vertex $edge]
        if {![dict exists $arrivals clk slow]} {
            continue
        }
        set total [expr {$total + [dict get $arrivals clk slow]}]
        incr count
    }
    if {!$count} {
        utl::error FLW 12 "no clk latency at SS at the registers [lrange $pins 0 2]"
    }
    return [expr {$total / $count}]
}
lassign [::clock_arrival::measure clk] clock_name register_latencies register_means
set clock_mean [dict get $register_means slow]
set leaf_pins {}
dict for {pin corners} $register_latencies {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    dict lappend leaf_pins [get_full_name [get_cells -of_objects $driver]] $pin
}
set heads {}
dict for {leaf pins} $leaf_pins {
    if {[branch_latency [lrange $pins 0 7]] - $clock_mean <= $clock_late_limit} {
        continue
    }
    set inst [$block findInst $leaf]
    if {$inst eq "NULL"} {
        continue
    }
    set head ""
    while {1} {
        set net [clock_input_net $inst]
        if {$net eq ""} {
            break
        }
        set upper [clock_net_driver $net]
        if {![wire_buffer $upper]} {
            break
        }
        set head $upper
        set inst $upper
    }
    if {$head ne "" && [$head getName] ni $heads} {
        lappend heads [$head getName]
    }
}
set rehung 0
foreach name $heads {
    set head [$block findInst $name]
    set pins [clock_pins_below $head]
    set sample {}
    for {set k 0} {$k < [llength $pins]} {incr k [expr {max(1, [llength $pins] / 16)}]} {
        lappend sample [lindex $pins $k]
    }
    set latency [branch_latency $sample]
    set own_net [clock_input_net $head]
    set candidates {}
    set tree_buffer [clock_net_driver $own_net]
    foreach level {1 2 3} {
        if {$tree_buffer eq "" || [string match delaybuf_* [$tree_buffer getName]]} {
            break
        }
        set upper_net [clock_input_net $tree_buffer]
        if {$upper_net eq ""} {
            break
        }
        lappend candidates $upper_net
        set tree_buffer [clock_net_driver $upper_net]
    }
    set best $own_net
    set best_error [expr {abs($latency - $clock_mean)}]
    set head_input [$head findITerm A]
    foreach candidate $candidates {
        $head_input disconnect
        $head_input connect $candidate
        estimate_parasitics -placement
        set trial [branch_latency $sample]
        puts [format "  %s on %s: %+.1f ps" $name [$candidate getName] [expr {($trial - $clock_mean) * 1e12}]]
        if {abs($trial - $clock_mean) < $best_error} {
            set best $candidate
            set best_error [expr {abs($trial - $clock_mean)}]
        }
    }
    $head_input disconnect
    $head_input connect $best
    estimate_parasitics -placement
    puts [format "%s with %d registers below: %+.1f ps from the mean at SS, hung on %s, now %+.1f ps" $name \
        [llength $pins] [expr {($latency - $clock_mean) * 1e12}] [$best getName] \
        [expr {([branch_latency $sample] - $clock_mean) * 1e12}]]
    if {$best ne $own_net} {
        incr rehung
    }
}
puts "late wire-buffered branches hung higher: $rehung of [llength $heads]"

# The clock tree stage's hold repair may use the kit's delay cells.
source flow/cri_top/hold_cells.tcl
