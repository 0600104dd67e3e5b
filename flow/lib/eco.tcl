# ECO stage on the routed block: slew, load and hold repair against the
# extracted wires, then a new detailed route of every signal net.
#
# Only new and resized cells move, every other cell is locked around the
# legaliser. The routing is then redone from new global routes: routing
# only the changed nets (guides on them alone, the other wires kept) left
# about 830 violations after five passes, with the new cells' pins against
# wires that the router would not move. Extraction in this session would
# rewrite the wires (see extract.tcl), so the SPEF comes from a session of
# its own.
source flow/lib/openroad.tcl
# The ECO's detailed route takes the machine, with its thread count pinned
# so that it repeats.
set_thread_count 12
load_stage 8_droute
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Hold is repaired with the flow's margin. Sign-off read slews up to 19%
# above the flow's repair target at the far pins of long routed nets, so
# slew and load are repaired with a margin of their own.
set eco_hold_margin $hold_margin
set eco_slew_margin 20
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
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [llength $changed] new or resized cells, the wires of $rerouted nets removed"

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
