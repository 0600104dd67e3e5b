# ECO stage on the routed block: slew, load and hold repair against the
# extracted wires, then a new detailed route of the data nets.
#
# Only new and resized cells move, every other cell is locked around the
# legaliser. The clock nets keep their wires: the first run of this stage
# routed every net again, the clock tree's wires came out longer (a leaf
# buffer of the age matrix's gated tree went from about 20 to 67 ps), and
# the hold repair that had been judged on the old tree no longer held. Here
# the router gets no guides for the clock nets, so it leaves their wires as
# they are, and every other signal wire is removed and routed again, on its
# old guide where its pins did not change and on a new one where they did.
# Routing only the changed nets (the other wires kept) left about 830
# violations after five passes, with the new cells' pins against wires that
# the router would not move. Extraction in this session would rewrite the
# wires (see extract.tcl), so the SPEF comes from a session of its own.
source flow/lib/openroad.tcl
# The ECO runs beside the top's detailed route, so it takes four threads,
# pinned so that it repeats.
set_thread_count 4
load_stage 8_droute
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Sign-off read slews up to 19% above the flow's repair target at the far
# pins of long routed nets, and the data nets are routed again after the
# repair, so slew and load are repaired with 30% of margin. Hold is repaired
# with 5 ps more than the flow's margin, for the new data wires and since
# hold inside a block reads a few ps worse in flat timing than alone.
set eco_hold_margin [expr {$hold_margin + 5}]
set eco_slew_margin 30
# the global routing stage's layer shares
set route_adjustments {M2 0.6 M3 0.3 M4 0.1 M5 0.1 M6 0.1 M7 0.1}

proc slack_line {label} {
    format "%s: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::max_slew_violation_count]
}

# parasitics of the routed block, extracted in a session of their own
foreach corner {slow fast} {
    read_spef -corner $corner $build/8_droute.spef
}
puts [slack_line "before the ECO"]

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -verbose
puts [slack_line "after repair, before routing"]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
# A clock net keeps its wires unless one of its cells is new or resized.
set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set kept_nets {}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set keep [expr {[$net getSigType] eq "CLOCK"}]
    if {$keep} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} {
                set keep 0
                break
            }
        }
    }
    if {$keep} {
        lappend kept_nets $net
    } else {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [llength $changed] new or resized cells; wires of $rerouted nets removed,\
    [llength $kept_nets] clock nets kept as routed"
if {![llength $kept_nets]} {
    utl::error FLW 7 "the ECO found no clock net to keep"
}

# global routing as in the global routing stage, with its layer shares
lassign [split $signal_layers -] first_layer last_layer
set first_layer [string range $first_layer 1 end]
set last_layer [string range $last_layer 1 end]
foreach {layer share} $route_adjustments {
    set number [string range $layer 1 end]
    if {$number >= $first_layer && $number <= $last_layer} {
        set_global_routing_layer_adjustment $layer $share
    }
}
# The ECO's cells sit where the flow's repair left no room, so a little
# overflow may remain here; the detailed router then judges it.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build/8_eco.congestion.rpt
# Global routing leaves the kept wires in place but gives their nets guides
# too; without guides the detailed router leaves a net's wires as they are.
foreach net $kept_nets {
    $net clearGuides
}

detailed_route -output_drc $build/8_eco.drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $build/8_eco.antenna.rpt]

set drc_count 0
if {[file exists $build/8_eco.drc.rpt]} {
    set drc [open $build/8_eco.drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "ECO route: $drc_count violations, $antenna_nets antenna nets"
save_stage 8_eco
if {$drc_count} {
    utl::error FLW 6 "the ECO's routing left $drc_count violations ($build/8_eco.drc.rpt)"
}
