# Set-up shared by the OpenROAD stages of a block; BLOCK and BUILD come from make
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)
set_thread_count $threads

proc read_lefs {} {
    global tech_lef vt_list macros
    read_lef $tech_lef
    foreach lef [kit_lefs $vt_list] {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
}

proc read_libs {} {
    global vt_list macros platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [kit_libs $corner $vt_list] {
            read_liberty -corner $corner $lib
        }
        foreach macro $macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

proc load_stage {name} {
    global build platform_dir dont_use signal_layers clock_layers
    read_db $build/$name.odb
    read_libs
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# The block's SDC, read so that a query matching nothing stops the flow.
# Ports that the flow leaves free are then released from case analysis, and
# since they switch only for scan shift, their setup is timed at the shift
# period. Their own hold is left to the tester: the scan enable reaches both
# of the top's clocks, where a hold multicycle read -19 ns across them.
#
# A level may name clock pins whose hold checks the flow repairs with more
# uncertainty than the SDC's (flow_hold_uncertainty: pin pattern, ps). The
# flow's final report reads the SDC alone (margins 0).
proc read_constraints {{margins 1}} {
    global func_sdc flow_free_ports clock_period shift_period
    utl::teeStringBegin
    source $func_sdc
    set messages [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^.*(?:not found|matched nothing|no matches).*$} $messages]
    if {[llength $misses]} {
        utl::error FLW 1 "$func_sdc names objects that do not exist:\n[join $misses \n]"
    }
    set cycles [expr {int($shift_period / $clock_period)}]
    foreach port $flow_free_ports {
        unset_case_analysis [get_ports $port]
        set_multicycle_path -setup $cycles -from [get_ports $port]
        set_false_path -hold -from [get_ports $port]
    }
    if {$margins && [info exists ::flow_hold_uncertainty]} {
        dict for {pattern value} $::flow_hold_uncertainty {
            set pins [get_pins $pattern]
            if {![llength $pins]} {
                utl::error FLW 25 "flow_hold_uncertainty: $pattern matches no pin"
            }
            set_clock_uncertainty -hold $value $pins
            puts "flow hold uncertainty: $value ps at [llength $pins] pins ($pattern)"
        }
    }
}

# An endpoint that OpenSTA calls unconstrained may still have a bound from a
# set_max_delay, as an asynchronous input's synchroniser does.
proc bounded_by_max_delay {pin} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
    return [expr {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"}]
}

# Every input has a delay, every register a clock and every endpoint a
# check, with no combinational loop. OpenSTA counts no output port among the
# unconstrained endpoints, so each output must also show a finite slack.
proc check_constrained {} {
    set errors {}
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set message [lindex $error 0]
        set objects {}
        foreach object [lrange $error 1 end] {
            if {[string match "*missing set_input_delay*" $message] && [info exists ::asynchronous_inputs] &&
                $object in $::asynchronous_inputs} {
                continue
            }
            if {[string match "*unconstrained endpoints*" $message] && [bounded_by_max_delay $object]} {
                continue
            }
            lappend objects $object
        }
        if {[llength $objects]} {
            lappend errors [list $message {*}$objects]
        }
    }
    foreach error $errors {
        puts [lindex $error 0]
        foreach object [lrange $error 1 end] {
            puts "  $object"
        }
    }
    set open_outputs {}
    foreach port [all_outputs] {
        if {[get_property $port slack_max] eq "INF"} {
            lappend open_outputs [get_full_name $port]
        }
    }
    if {[llength $open_outputs]} {
        puts "Unconstrained output ports: [join $open_outputs]"
    }
    if {[llength $errors] || [llength $open_outputs]} {
        utl::error FLW 2 "the constraints leave part of the design untimed"
    }
}

# Every supply pin of every instance is on a supply net of its kind.
proc check_supplies {} {
    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                incr missing
            }
        }
    }
    if {$missing} {
        utl::error FLW 3 "$missing supply pins are unconnected"
    }
}

# Macros are fixed, inside the core, on the site and row grid, in an
# orientation that their LEF allows, and clear of each other's halos.
proc check_macros {halo} {
    global site_width row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        set dx [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu)}]
        set dy [expr {([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
        if {$dx || $dy} {
            lappend faults "$name is off the site or row grid"
        }
        set orient [$inst getOrient]
        set symmetry {R0}
        if {[$master getSymmetryX]} { lappend symmetry MX }
        if {[$master getSymmetryY]} { lappend symmetry MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend symmetry R180 }
        if {$orient ni $symmetry} {
            lappend faults "$name is at $orient, which its LEF does not allow"
        }
        set margin [expr {round($halo * $dbu)}]
        foreach {other other_box} $boxes {
            if {[$box xMin] - $margin < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] + $margin &&
                [$box yMin] - $margin < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] + $margin} {
                lappend faults "$name and $other overlap with their halos"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach fault $faults {
        puts "  $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 4 "[llength $faults] macro placement faults"
    }
}

# Routing obstructions over the die's side margins, left and right of the
# core, on every signal layer of the level. The partition's abstract is cut
# at its core and the top draws its own wires and grid straps through those
# margins, so wires that the partition's routers drew there shorted against
# the top's (runs/part_eco.rst, eighth run). A level that sets
# keep_core_routing routes with these from global routing on; the
# obstructions serve the routers only and are removed before the database is
# saved, so that its abstract stays the one the top was built on.
proc margin_obstructions {} {
    global signal_layers
    if {![info exists ::keep_core_routing] || !$::keep_core_routing} {
        return {}
    }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    lassign [split $signal_layers -] first last
    set first [string range $first 1 end]
    set last [string range $last 1 end]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
                utl::error FLW 20 "pin [$bterm getName] lies in a side margin of the die"
            }
        }
    }
    set obstructions {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < $first || $level > $last} {
            continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer \
            [$die xMin] [$die yMin] [$core xMin] [$die yMax]]
        lappend obstructions [odb::dbObstruction_create $block $layer \
            [$core xMax] [$die yMin] [$die xMax] [$die yMax]]
    }
    puts "[llength $obstructions] routing obstructions over the side margins"
    return $obstructions
}

proc remove_obstructions {obstructions} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
}

# Signal wires with a point left or right of the core; the count is printed
# and a level that keeps its routing inside the core stops on any.
proc check_core_routing {} {
    if {![info exists ::keep_core_routing] || !$::keep_core_routing} {
        return
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set nets {}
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
                lappend nets [$net getName]
                break
            }
        }
    }
    puts "[llength $nets] signal nets with wires in the side margins"
    if {[llength $nets]} {
        utl::error FLW 21 "[llength $nets] nets have wires in the die's side margins: [lrange $nets 0 9]"
    }
}

# legal placement, supplies, macros and constraints after a stage's repair
proc check_placed_stage {} {
    global macro_halo
    check_placement -verbose
    global_connect
    check_macros $macro_halo
    check_supplies
    check_constrained
}

# An instance is on the ungated tree when its input reaches the clock port
# net through buffers alone.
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

# A routed stage with the parasitics extracted from it in a session of its
# own, and the SDC read after them
proc load_extracted {stage} {
    global build
    load_stage $stage
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$stage.spef
    }
    set ::clock_tree_built 1
    read_constraints
}
