# Setup ECO by threshold voltage on the routed database. Each path short of
# the setup margin at SS on the extracted wires takes, cell by cell from its
# slowest, the next faster flavour of the same cell (R, L, SL); a swap is
# kept only if the endpoint gains and the worst hold does not fall below
# where it stood or below zero. The flavours share their layout but for the
# implant layers, so no wire moves.
source flow/lib/openroad.tcl
load_extracted $::env(FROM)
set block [ord::get_db_block]

set setup_margin 5
set faster {R L L SL SL SL}
proc report_line {label} {
    format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]
}
proc endpoint_setup {pin} {
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}
puts [report_line "before the swaps"]
set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]

# Slew first: each pin over its slew limit on the extracted wires has the
# driver of its net take the fastest flavour that it has. The routed top of
# 8c6a4ba read 46 pins over the limit at SS on nets that global routing's
# estimate put 1.2 to 2.9 times lower (far pins of long nets in the west end
# of the corridor); the driver's flavour alone took the probe from 46 pins
# (worst 0.394 ns) to 26 (0.373 ns). A swap is kept if the pin's slew falls
# and hold stays above its floor; no wire moves.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
set slew_swaps 0
set slew_pins [sta::max_slew_violation_count]
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        utl::error FLW 21 "slew report names $pin_name, which is not a pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
        continue
    }
    # the database's name, with its brackets escaped, names one cell
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] || $flavour eq "SL"
            || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
        continue
    }
    set before [get_property $pin slew_max]
    replace_cell $name ${stem}SL
    if {[get_property $pin slew_max] >= $before || [sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell $name $master
        continue
    }
    incr slew_swaps
}
puts [format "slew: %d pins over the limit before, %d after, %d drivers swapped" \
    $slew_pins [sta::max_slew_violation_count] $slew_swaps]

# Paths are read by name first: a swap frees the timer's path objects. The
# cells of each path are tried slowest first.
set swaps 0
for {set round 0} {$round < 2} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
            -slack_max $setup_margin] {
        set cells {}
        set previous 0
        foreach point [get_property $path points] {
            set arrival [get_property $point arrival]
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            set cell [expr {[llength $cell] ? [get_full_name $cell] : ""}]
            set delay [expr {$arrival - $previous}]
            set previous $arrival
            if {[dict exists $cells $cell]} {
                dict set cells $cell [expr {[dict get $cells $cell] + $delay}]
            } else {
                dict set cells $cell $delay
            }
        }
        set names [lmap pair [lsort -real -decreasing -stride 2 -index 1 $cells] {lindex $pair 0}]
        lappend paths [list [get_full_name [get_property $path endpoint]] \
            [lsearch -all -inline -not -exact [lrange $names 0 end] [lindex [dict keys $cells] end]]]
    }
    if {![llength $paths]} {
        break
    }
    foreach entry $paths {
        lassign $entry endpoint names
        set endpoint [get_pins $endpoint]
        foreach name $names {
            set slack [endpoint_setup $endpoint]
            if {$slack >= $setup_margin} {
                break
            }
            set cell [get_cells -quiet $name]
            if {$name eq "" || ![llength $cell]} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
                continue
            }
            set next [dict get $faster $flavour]
            if {$next eq $flavour || [[ord::get_db] findMaster $stem$next] eq "NULL"} {
                continue
            }
            replace_cell $name $stem$next
            if {[endpoint_setup $endpoint] <= $slack || [sta::worst_slack_cmd min] < $hold_floor} {
                replace_cell $name $master
                continue
            }
            incr swaps
        }
    }
    puts [report_line "after round $round, $swaps swaps"]
}
save_stage $::env(STAGE)
