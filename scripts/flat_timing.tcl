# Flat timing of cri_top with its four partitions, one corner and mode a session (sta).
# With FLAT_ABSTRACT set to a folder of the partition's timing views, the top
# is timed on the view of that corner instead, as the top's sign-off sees it.
source flow/lib/platform.tcl
source flow/cri_part/setup.tcl
set part_flavours $vt_list
source flow/cri_top/setup.tcl
set flavours [lsort -unique [concat $part_flavours $vt_list]]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set results [open $::env(FLAT_RESULTS) w]
set instances {u_part_nw u_part_ne u_part_sw u_part_se}

proc fail {message} {
    puts "FLAT ERROR: $message"
    exit 1
}

proc result {args} {
    puts $::results [join $args "\t"]
    flush $::results
}

proc elapsed {step} {
    result time $step [expr {[clock milliseconds] - $::start}]
}
set start [clock milliseconds]

# inputs
set abstract [expr {[info exists ::env(FLAT_ABSTRACT)] && $::env(FLAT_ABSTRACT) ne ""}]
set netlists [list $::env(FLAT_PART_NETLIST) $::env(FLAT_TOP_NETLIST)]
set part_spef $::env(FLAT_PART_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
if {$abstract} {
    set netlists [list $::env(FLAT_TOP_NETLIST)]
    set part_spef ""
    lappend macro_libs $::env(FLAT_ABSTRACT)/cri_part_$corner.lib
}
set parasitics [expr {$part_spef ne "" || $top_spef ne ""}]
if {!$abstract && $parasitics && ($part_spef eq "" || $top_spef eq "")} {
    fail "give both levels' SPEF or neither"
}
set libs [concat [kit_libs $corner $flavours] $macro_libs]
foreach file [concat $libs $netlists $part_spef $top_spef] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
result input corner $corner
result input mode $mode
result input part_netlist [expr {$abstract ? "timing view $::env(FLAT_ABSTRACT)/cri_part_$corner.lib" : [lindex $netlists 0]}]
result input top_netlist [lindex $netlists end]
result input part_spef $part_spef
result input top_spef $top_spef
result input clocks $::env(FLAT_CLOCKS)

# libraries
# STA-1212 is the kit's timing group on an output port, which is harmless.
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
elapsed libraries

# netlists
# The top's netlist instantiates cri_part without defining it, and the
# partition's netlist gives it its module.
foreach netlist $netlists {
    read_verilog $netlist
}
sta::redirect_string_begin
set failed [catch {link_design cri_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$failed || $message ne "1"} {
    fail "link_design cri_top failed: $message"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "cri_part"} {
        fail "$instance is not an instance of cri_part"
    }
    if {$abstract ? [get_property $cell liberty_cell] eq "NULL" : ![get_property $cell is_hierarchical]} {
        fail "$instance is not linked to the cri_part [expr {$abstract ? {timing view} : {netlist}}]"
    }
}
set partitions 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "cri_part"} {
        incr partitions
    }
}
if {$partitions != [llength $instances]} {
    fail "the top holds $partitions instances of cri_part, not [llength $instances]"
}

# Physical-only cells (taps, fillers) have no Liberty and link as empty black
# boxes. A black box with a pin is a cell that timing would lose.
set cells 0
set physical 0
set lost {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne "NULL"} {
        incr cells
    } elseif {[get_property $cell is_hierarchical]} {
        continue
    } elseif {[llength [get_pins -quiet -of_objects $cell]]} {
        lappend lost "[get_full_name $cell] ([get_property $cell ref_name])"
    } else {
        incr physical
    }
}
if {[llength $lost]} {
    fail "[llength $lost] cells have no Liberty view: [join [lrange $lost 0 19] {, }]"
}
result cells leaf $cells
result cells physical_only $physical
elapsed link

# parasitics
if {$parasitics} {
    sta::redirect_string_begin
    set failed [catch {
        read_spef $top_spef
        if {!$abstract} {
            foreach instance $instances {
                read_spef -path $instance $part_spef
            }
        }
    } message]
    set spef_log [sta::redirect_string_end]
    puts -nonewline $spef_log
    if {$failed} {
        fail "read_spef failed: $message"
    }
    set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
    if {[llength $spef_warnings]} {
        fail "read_spef reported [llength $spef_warnings] problems, first: [lindex $spef_warnings 0]"
    }

    # A driver whose net has no load has no wire to extract, so only loaded
    # nets must be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts $annotation
        fail "report_parasitic_annotation gave no counts"
    }
    set section ""
    set loaded {}
    set partly {}
    set dangling 0
    foreach line [split $annotation \n] {
        if {[string match "Found * partially unannotated*" $line]} {
            set section partial
            continue
        } elseif {[string match "Found * unannotated*" $line]} {
            set section none
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        if {$section eq "partial"} {
            lappend partly $name
            continue
        }
        set driver [sta::find_pin $name]
        if {$driver eq "NULL"} {
            fail "report_parasitic_annotation names $name, which is no pin"
        }
        set loads 0
        set edges [[lindex [$driver vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
        if {$loads} {
            lappend loaded $name
        } else {
            incr dangling
        }
    }
    if {[llength $loaded] + $dangling != $unannotated || [llength $partly] != $partial} {
        puts $annotation
        fail "could not read the list of unannotated drivers"
    }
    result annotation unannotated_loaded [llength $loaded]
    result annotation unannotated_dangling $dangling
    result annotation partially_annotated [llength $partly]
    puts "Parasitics: [llength $loaded] loaded drivers unannotated, [llength $partly] partly,\
        $dangling drivers without load"
    if {[llength $loaded] || [llength $partly]} {
        fail "[llength $loaded] loaded and [llength $partly] partly annotated drivers lack parasitics, first:\
            [join [lrange [concat $loaded $partly] 0 9] {, }]"
    }
} else {
    puts "Parasitics: none read, so wires count only as pin loads"
    result annotation unannotated_loaded none
}
elapsed parasitics

# constraints
# With the built tree the SDC propagates the clocks and counts port budgets
# from the registers' mean arrival.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
set sdc constraints/cri_top.$mode.sdc
sta::redirect_string_begin
set failed [catch {source $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
    fail "$sdc stopped: $message"
}
set misses [regexp -all -inline -line {^.*(?:not found|matched nothing|no matches).*$} $sdc_log]
if {[llength $misses]} {
    fail "$sdc names objects that do not exist flat:\n[join $misses \n]"
}
proc reference {words} {
    set named {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} {
            set value [get_full_name $value]
        }
        lappend named $option $value
    }
    return $named
}
result reference clk_budget_reference [reference $outside]
if {[info exists apb_outside]} {
    result reference pclk_budget_reference [reference $apb_outside]
}

# The partitions' queue macros have a typical view only. Their own SDC
# derates them by 10%, and the top's, which sees the partition as a macro,
# doesn't name them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind it untimed in shift. There we hold
# scan_en at 1 on the scan flops' SE pins instead, so the gates stay clock
# gates and their own SE is timed from the port.
if {$mode eq "shift"} {
    set scan_enables {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"] {
        lappend scan_enables [get_full_name $cell]/SE
    }
    if {![llength $scan_enables]} {
        fail "no scan flops found"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins $scan_enables]
    result check scan_enables_held [llength $scan_enables]
}
elapsed constraints

# whole design
proc ps {value} {
    if {$value eq "" || [string match -nocase "*inf*" $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.1f $value]
}
result overall setup_wns [ps [worst_slack -max]]
result overall setup_tns [ps [total_negative_slack -max]]
result overall hold_wns [ps [worst_slack -min]]
result overall hold_tns [ps [total_negative_slack -min]]
elapsed overall

# The SDC counts the top's port budgets from the mean clock arrival over every
# register, and flat that takes in the partitions' registers too. We log the
# mean over the top's own registers beside it, as the top alone sees it.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    lassign [::clock_arrival::measure clk] name arrivals means
    set all {}
    set own {}
    dict for {pin corners} $arrivals {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        lappend all $time
        if {![string match u_part_* [get_full_name $pin]]} {
            lappend own $time
        }
    }
    result reference clk_mean_all_registers_ps [format %.1f [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    result reference clk_mean_top_registers_ps [format %.1f [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
    result reference clk_registers_all [llength $all]
    result reference clk_registers_top [llength $own]
    elapsed arrivals
}

sta::redirect_string_begin
check_setup -verbose
set check_log [sta::redirect_string_end]
puts -nonewline $check_log
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register} $check_log -> unclocked
result check unclocked_registers $unclocked
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $check_log -> unconstrained
result check unconstrained_endpoints $unconstrained

# Worst path of a query, over all its path groups: slack, startpoint, endpoint.
proc worst {args} {
    set best {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $best] || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $best]} {
        return {none - -}
    }
    return [list [ps [lindex $best 0]] {*}[lrange $best 1 end]]
}

# port groups
# A group's paths are those through its pins of one instance, so they cross
# the partition's edge.
foreach {label ports} $::env(FLAT_GROUPS) {
    foreach instance $instances {
        # A bus name matches all its bits, and a bit-blasted netlist needs the
        # index pattern, so names found both ways are counted once.
        set names {}
        foreach port $ports {
            set found [get_pins -quiet [list $instance/$port $instance/$port\[*\]]]
            if {![llength $found]} {
                fail "port group $label: $instance has no pin $port"
            }
            foreach pin $found {
                dict set names [get_full_name $pin] 1
            }
        }
        set pins [get_pins [dict keys $names]]
        result pins $label $instance [llength $pins]
        # On the view an input pin ends its paths, with its setup and hold arcs.
        set through -through
        if {$abstract && [get_property [lindex $pins 0] direction] eq "input"} {
            set through -to
        }
        result group $label $instance setup {*}[worst $through $pins -path_delay max]
        result group $label $instance hold {*}[worst $through $pins -path_delay min]
    }
}
elapsed groups

# inside each partition, which the view leaves out
foreach instance [expr {$abstract ? {} : $instances}] {
    set cells [get_cells $instance/*]
    result internal $instance setup {*}[worst -from $cells -to $cells -path_delay max]
    result internal $instance hold {*}[worst -from $cells -to $cells -path_delay min]
    report_checks -from $cells -to $cells -path_delay max -format full_clock_expanded -digits 1
    report_checks -from $cells -to $cells -path_delay min -format full_clock_expanded -digits 1
}
elapsed internal

# worst paths of the whole design
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
result done
close $results
