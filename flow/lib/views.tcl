# Abstract views of a block for the level above: one corner a session,
# CORNER from make
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $threads

# The routed block's views, with its extracted wires, are the ones that the
# level above is signed off with. Views of the globally routed block, with
# wires estimated from placement, let the level above start while the block
# is still in detailed routing.
set stage 9_final
set folder views
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "7_groute"} {
    set stage 7_groute
    set folder views_early
}
read_db $build/$stage.odb
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [kit_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
}
foreach macro $macros {
    read_liberty -corner $corner [macro_lib $macro $corner]
}
source $platform_dir/setRC.tcl

# The SDC leaves out its drivers when timing_views is set, and scan_en
# stays at 0, so the views are functional.
set timing_views 1
set ::clock_tree_built 1
if {$stage eq "9_final"} {
    read_spef $build/9_final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
source $func_sdc

# The partition's clock pin
# With no driver the clock pin would take a step, while the top delivers a
# slow edge there: on the routed top of 1cd39f4 the partition clock pins read
# up to 64.5 ps of slew at SS, 53.8 ps at TT and 49.3 ps at FF (u_part_se,
# on a leaf buffer 15 ps of wire away). The first clock buffers' delays, and
# with them every arc of the view, depend on it: a view taken at a step gave
# the credit inputs 14.5 ps more hold slack than flat timing of that layout
# (runs record make signoff from a clean checkout). The views take the worst
# pin's slew of their corner (ps).
set views_clock_slew {slow 64.5 typical 53.8 fast 49.3}
set_input_transition [dict get $views_clock_slew $corner] [get_ports $clock_port]

file mkdir $build/$folder
set lib_file $build/$folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# Input arcs with the derates
# write_timing_model applies no timing derate: views written with the
# clock's early derate at 1.05 and at 0.95 had the same arcs. Flat timing of
# the routed layout of accb2bb needed a hold arc of 153.8 ps at chan_credit[2]
# where the view gave 137.1 ps, since the capture register's clock comes late
# by 5% in a hold check (runs record Top: slew, clock slew and port skew). Each
# input's setup and hold arcs are therefore measured again here, with the
# block's derates, as paths from the pin launched at the clock edge: with the
# data at the pin at time 0 and no clock uncertainty, hold slack is the arc
# negated and setup slack is the period less the arc.
# Every scalar arc of the view is replaced; an input with an arc of another
# form, or whose arc has no path, stops the stage.
proc path_slack {pin edge check} {
    set paths [find_timing_paths -${edge}_from $pin -path_delay $check -group_path_count 1 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set clock [get_clocks clk]
set period [get_property $clock period]
# The level above adds its own clock uncertainty to the arcs.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
# patterns of the view's text, kept out of the loop's braces
set scalar_value {\(scalar\) \{\s*values\("([-0-9.]+)"\)}
set scalar_prefix {\(scalar\) \{\s*values\("}
set arc_body {(.*?)\n      \}}
set pin_start {pin\("([^"]+)"\) \{\n\s*direction : input;}
set next_start {\n\s*(pin|bus)\(}
set file [open $lib_file]
set text [read $file]
close $file
set replaced 0
set result ""
set rest $text
while {[regexp -indices $pin_start $rest whole name_at]} {
    set name [string range $rest {*}$name_at]
    append result [string range $rest 0 [lindex $whole 1]]
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
    # the pin's block runs to the next pin or bus
    if {![regexp -indices $next_start $rest next]} {
        set next [list [string length $rest] [string length $rest]]
    }
    set block [string range $rest 0 [expr {[lindex $next 0] - 1}]]
    set rest [string range $rest [lindex $next 0] end]
    if {$name eq "clk" || ![string match *timing_type* $block]} {
        append result $block
        continue
    }
    set port [get_ports $name]
    set_input_delay 0 -clock $clock $port
    foreach {type check} {hold_rising min setup_rising max} {
        if {![regexp -indices "timing_type : $type;$arc_body" $block arc body]} {
            continue
        }
        set arc_text [string range $block {*}$body]
        foreach {edge table} {rise rise_constraint fall fall_constraint} {
            if {![regexp "$table$scalar_value" $arc_text -> old]} {
                utl::error FLW 22 "$name $type $table is not a scalar arc in $lib_file"
            }
            set slack [path_slack $port $edge $check]
            if {$slack eq ""} {
                utl::error FLW 23 "$name: no $check path from the pin for its $type $table arc"
            }
            if {$check eq "min"} {
                set value [expr {-$slack}]
            } else {
                set value [expr {$period - $slack}]
            }
            regsub "($table$scalar_prefix)\[-0-9.\]+" $arc_text "\\1[format %.5f $value]" arc_text
            incr replaced
        }
        set block [string replace $block {*}$body $arc_text]
    }
    append result $block
}
append result $rest
if {!$replaced} {
    utl::error FLW 24 "no input arc of $lib_file was measured again"
}
set file [open $lib_file w]
puts -nonewline $file $result
close $file
puts "views: $replaced input arcs of $lib_file measured again with the derates"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$folder/$design.lef

    # The top mirrors two of the four copies, which the LEF must allow.
    set lef [open $build/$folder/$design.lef]
    set text [read $lef]
    close $lef
    regsub {(\n  SIZE [^\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text
    set lef [open $build/$folder/$design.lef w]
    puts -nonewline $lef $text
    close $lef
}
