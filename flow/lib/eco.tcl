# ECO stage on a routed block or top: slew, load, setup and hold repair
# against the extracted wires, then a detailed route that keeps every wire it
# can.
#
# Only new and resized cells move; every other cell is locked around the
# legaliser. A net is changed when it is new, when its pins changed, or when
# one of its cells is new, resized or moved. A changed net loses its wires
# and gets a guide from a new global route. Every other net keeps its wires
# and the guide that the global routing stage gave it, so that the detailed
# router may move it aside for the new cells' pins and route it back along
# its old path.
#
# Earlier forms of this stage (runs/part_eco.rst): routing only the changed
# nets, with the other nets' wires kept but their guides lost, stalled at
# about 830 violations, since the router does not move a wire that has no
# guide. Removing every signal wire and routing again from a new global
# route ran clean, but the new wires redrew the clock tree and undid the
# hold repair. Keeping the clock nets' wires without guides and rerouting
# the rest did not converge (726 violations at pass five).
#
# ECO_ROUTE chooses which wires go: "changed" (the form above) or "all".
# With "changed", the third form routed clean in thirteen passes, but the
# changed nets, routed around the kept wires, came out long (setup -30.7 ps,
# 302 slew misses). With "all", every signal and clock wire is removed and
# the detailed router draws the whole block again, each unchanged net along
# its old guide, the changed nets along new ones: a full detailed route,
# whose wires follow the paths that the repair was timed on.
#
# Extraction in this session would rewrite the wires (see extract.tcl), so
# the SPEF comes from a session of its own.
#
# ECO_FROM names the routed stage that the ECO reads (8_droute, or an
# earlier ECO for a second round) and ECO_STAGE the stage that it writes
# (8_eco by default); ECO_FROM's SPEF must have been extracted.
source flow/lib/openroad.tcl

# A level built on its blocks' early views is repaired on the routed blocks'
# views, which sign-off reads: ECO_BLOCK_VIEWS names their folder.
if {[info exists ::env(ECO_BLOCK_VIEWS)]} {
    foreach name [dict keys $block_views] {
        dict set block_views $name $::env(ECO_BLOCK_VIEWS)
    }
}
# The thread count is pinned by make (ECO_THREADS), so that a run repeats.
set_thread_count $::env(ECO_THREADS)
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "changed"}]
if {$eco_route ni {changed all}} {
    utl::error FLW 10 "ECO_ROUTE is $eco_route: changed or all"
}
if {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) ni {route bbox}} {
    utl::error FLW 16 "ECO_GUIDES is $::env(ECO_GUIDES): route or bbox"
}
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_droute"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
if {$eco_from eq $eco_stage} {
    utl::error FLW 12 "the ECO would overwrite the stage that it reads ($eco_from)"
}
load_stage $eco_from
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::clock_tree_built 1
read_constraints

# Sign-off read slews up to 19% above the flow's repair target at the far
# pins of long routed nets, so slew and load are repaired with 30% of
# margin. Hold is repaired with 5 ps more than the flow's margin, since hold
# inside a block reads a few ps worse in flat timing than alone, and setup
# with a margin of 10 ps where it misses.
set eco_hold_margin [expr {$hold_margin + 5}]
# The top is the outermost level, where the flow's hold read as sign-off's
# (-25.1 ps at FF on both); there ECO_HOLD_MARGIN sets a smaller margin,
# since one of 15 ps drew 2,644 hold buffers (runs/top_eco.rst).
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set eco_setup_margin 10
set eco_slew_margin 30
# the global routing stage's layer shares
set route_adjustments {M2 0.6 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
lassign [split $signal_layers -] first_layer last_layer
set first_layer [string range $first_layer 1 end]
set last_layer [string range $last_layer 1 end]

proc slack_line {label} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]
}

# parasitics of the routed design, extracted in a session of their own
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_from.spef
}
puts [slack_line "before the ECO"]

# The routed design as it stands: each cell's master and place, each net's
# pins and guides.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
remove_fillers
set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
set old_pins {}
set old_guides {}
set guide_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    dict set old_pins $name [net_pins $net]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] \
            [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        incr guide_count
    }
    dict set old_guides $name $guides
}
puts "ECO: [dict size $old_guides] nets with $guide_count guides saved"

# a level's own edits, if it has any (their nets count as changed below)
if {[file exists flow/$::env(BLOCK)/eco.tcl]} {
    source flow/$::env(BLOCK)/eco.tcl
    puts [slack_line "after the level's own edits"]
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
puts [slack_line "after slew and load repair"]
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose
    puts [slack_line "after setup repair"]
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
puts [slack_line "after repair, before routing"]

# Nets that still break the slew limit on their extracted wires. An ECO
# that removed every wire gave some changed nets long detours from its global
# route (runs/part_eco.rst, fourth run), which repair_design, judging wires
# by their Steiner estimate, did not mend. With ECO_REROUTE_SLEW=1 these nets
# count as changed: their wires go, and they get new guides from a global
# route of the changed nets alone.
set reroute_nets {}
if {[info exists ::env(ECO_REROUTE_SLEW)] && $::env(ECO_REROUTE_SLEW)} {
    set slew_report $build/$eco_stage.slew.rpt
    file delete -force $slew_report
    report_check_types -max_slew -violators -digits 4 > $slew_report
    if {![file exists $slew_report]} {
        utl::error FLW 13 "report_check_types wrote no slew report"
    }
    set report [open $slew_report]
    set lines [split [read $report] \n]
    close $report
    set over 0
    foreach line $lines {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        incr over
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $pin_name]
        }
        if {![llength $pin]} {
            utl::error FLW 14 "slew report names $pin_name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set reroute_nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
    if {$over != [sta::max_slew_violation_count]} {
        utl::error FLW 15 "read $over slew violations from $slew_report, where sta counts\
            [sta::max_slew_violation_count]"
    }
    puts "ECO: $over pins over the slew limit on [dict size $reroute_nets] nets, which are routed again"
}

# With ECO_REROUTE_DRC=1 the nets that the routed stage's DRC report names
# count as changed, so that a violation the detailed router left (a short at
# a block's pin on the routed top) is routed again from a box guide.
if {[info exists ::env(ECO_REROUTE_DRC)] && $::env(ECO_REROUTE_DRC)} {
    set drc_report $build/$eco_from.drc.rpt
    if {![file exists $drc_report]} {
        utl::error FLW 18 "ECO_REROUTE_DRC is set, but $drc_report does not exist"
    }
    set report [open $drc_report]
    set text [read $report]
    close $report
    set drc_nets 0
    # The report writes a name as the database keeps it, brackets escaped.
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 19 "$drc_report names net $name, which does not exist"
        }
        if {![$net isSpecial] && ![dict exists $reroute_nets $name]} {
            dict set reroute_nets $name 1
            incr drc_nets
        }
    }
    puts "ECO: [regexp -all -line {^violation type} $text] violations in $drc_report;\
        $drc_nets of their nets are routed again"
}

# The partition's abstract obstructs, on every layer, the box round all of
# its shapes, and the top is routed on the abstract of the globally routed
# partition, whose shapes end at the core. Wires that an ECO round draws
# into the die margin beside the core widen that box under the top's own
# wires there (runs/part_eco.rst, seventh run). With ECO_KEEP_CORE=1 every
# net with a wire point left or right of the core counts as changed, and
# routing obstructions over both side margins keep its new wires inside
# the core. The pins are on the north and south edges only.
set margin_obstructions {}
set margin_net_names {}
if {[info exists ::env(ECO_KEEP_CORE)] && $::env(ECO_KEEP_CORE)} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set margin_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            set x [lindex [$decoder getPoint] 0]
            if {$x < [$core xMin] || $x > [$core xMax]} {
                dict set reroute_nets [$net getName] 1
                dict set margin_net_names [$net getName] 1
                incr margin_nets
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
                utl::error FLW 17 "pin [$bterm getName] lies in a side margin of the die"
            }
        }
    }
    # Signal layers only, as the routing stages' obstructions. (Obstructing
    # M1 as well was not the cause of the DRT-1231 stop in the ninth run of
    # runs/part_eco.rst: without it the run stopped on the same pin.)
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $last_layer
            || [$layer getRoutingLevel] < $first_layer} {
            continue
        }
        lappend margin_obstructions [odb::dbObstruction_create $block $layer \
            [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
        lappend margin_obstructions [odb::dbObstruction_create $block $layer \
            [$core xMax] [$die yMin] [$die xMax] [$die yMax]]
    }
    puts "ECO: $margin_nets nets with wires in the side margins are routed again;\
        [llength $margin_obstructions] margin obstructions"
}

# Old cells stay where they are; new and resized ones are legalised.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# A site of room each side of every new or resized cell, so that a new
# cell does not take an old neighbour's pin access. (It did not cure the
# DRT-1231 stop of the ninth run of runs/part_eco.rst, where no cell near
# the pin had changed.)
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
        lappend moving [$inst getName]
    }
}
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
detailed_placement
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# changed cells: new, resized or moved
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
        dict set changed_cells $name 1
    }
}
set changed_nets {}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]
        || [dict exists $reroute_nets $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend changed_nets $net
    } else {
        lappend kept_nets $net
    }
    if {($changed || $eco_route eq "all") && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $changed_cells] new, resized or moved cells; [llength $changed_nets] changed nets\
    get new guides, [llength $kept_nets] nets keep their guides ($eco_route: wires of\
    [expr {$eco_route eq "all" ? "every net" : "the changed nets"}] removed)"
if {![llength $kept_nets]} {
    utl::error FLW 7 "the ECO kept no net's wires"
}

# Global routing as in the global routing stage, with its layer shares,
# gives the changed nets their guides. The ECO's cells sit where the flow's
# repair left no room, so a little overflow may remain; the detailed router
# then judges it.
foreach {layer share} $route_adjustments {
    set number [string range $layer 1 end]
    if {$number >= $first_layer && $number <= $last_layer} {
        set_global_routing_layer_adjustment $layer $share
    }
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/$eco_stage.congestion.rpt

# With ECO_GUIDES=bbox the changed nets' guides from that global route are
# replaced by one box over each net's pins (and 1.14 um round them) on every
# layer from M1 to the level's top signal layer. Routed among the kept wires, the global route drew
# some of the few changed nets far round the crowded rows (about 250 um for
# a span of 32 um: runs/part_eco.rst, fifth run); inside the box the
# detailed router finds its own way, moving kept wires within their guides.
if {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) eq "bbox"} {
    set pad 1140
    # ECO_MARGIN_PAD (um) widens the boxes of the nets that ECO_KEEP_CORE
    # draws out of the die margins: with 1.14 um they had no room in the
    # strip at the core's west edge (runs/part_eco.rst, seventh run).
    set margin_pad [expr {[info exists ::env(ECO_MARGIN_PAD)] ? int($::env(ECO_MARGIN_PAD) * 1000) : $pad}]
    set die [$block getDieArea]
    set layers {}
    for {set number 1} {$number <= $last_layer} {incr number} {
        lappend layers [$tech findLayer M$number]
    }
    set x_min [$die xMin]
    set x_max [$die xMax]
    if {[llength $margin_obstructions]} {
        set x_min [$core xMin]
        set x_max [$core xMax]
    }
    set nbox 0
    foreach net $changed_nets {
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach it [$net getITerms] {
            set b [$it getBBox]
            set x0 [expr {min($x0,[$b xMin])}]; set y0 [expr {min($y0,[$b yMin])}]
            set x1 [expr {max($x1,[$b xMax])}]; set y1 [expr {max($y1,[$b yMax])}]
        }
        foreach bt [$net getBTerms] {
            set b [$bt getBBox]
            set x0 [expr {min($x0,[$b xMin])}]; set y0 [expr {min($y0,[$b yMin])}]
            set x1 [expr {max($x1,[$b xMax])}]; set y1 [expr {max($y1,[$b yMax])}]
        }
        if {$x0 > $x1} continue
        set p [expr {[dict exists $margin_net_names [$net getName]] ? $margin_pad : $pad}]
        set x0 [expr {max($x_min, int($x0) - $p)}]; set y0 [expr {max([$die yMin], int($y0) - $p)}]
        set x1 [expr {min($x_max, int($x1) + $p)}]; set y1 [expr {min([$die yMax], int($y1) + $p)}]
        $net clearGuides
        for {set i 0} {$i < [llength $layers]} {incr i} {
            set layer [lindex $layers $i]
            set up [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
            set g [odb::dbGuide_create $net $layer $up [odb::new_Rect $x0 $y0 $x1 $y1] 0]
            $g setIsConnectedToTerm 1
            incr nbox
        }
    }
    puts "ECO: $nbox box guides for [llength $changed_nets] changed nets"
}

# The kept nets get their old guides back, which hold their wires.
foreach net $kept_nets {
    $net clearGuides
    foreach guide [dict get $old_guides [$net getName]] {
        lassign $guide layer via x0 y0 x1 y1 congested term jumper
        set box [odb::new_Rect $x0 $y0 $x1 $y1]
        set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
        set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
        $new setIsConnectedToTerm $term
        $new setIsJumper $jumper
    }
}

# a report from an earlier run must not be counted
file delete -force $build/$eco_stage.drc.rpt
detailed_route -output_drc $build/$eco_stage.drc.rpt -droute_end_iter 64 -verbose 1

# the margin obstructions served the router only, and would widen the abstract
foreach obstruction $margin_obstructions {
    odb::dbObstruction_destroy $obstruction
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/$eco_stage.antenna.rpt]

set drc_count 0
if {[file exists $build/$eco_stage.drc.rpt]} {
    set drc [open $build/$eco_stage.drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "ECO route: $drc_count violations, $antenna_nets antenna nets"
save_stage $eco_stage
if {$drc_count} {
    utl::error FLW 6 "the ECO's routing left $drc_count violations ($build/$eco_stage.drc.rpt)"
}
