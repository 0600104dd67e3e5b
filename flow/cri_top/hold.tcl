# Bounded hold repair for the top, shared by its global routing stage and its
# ECO round.
#
# Hold repair stalls on a few scan hops into the configuration holding
# registers' gated clock, which arrives 36 to 50 ps after the launching
# registers at FF (u_spine.u_cfg_sync.hold_limits_q[1] from
# u_error_sync.sync_q[1], -19.5 ps with one hold buffer in). There it adds a
# buffer an iteration with its worst slack and total fixed: past 460 buffers
# on the layout of 29fa75c, and with -allow_setup_violations as well on this
# floorplan. A bound of 1% of the instances in buffers (RSZ-0060) ends it, and
# each endpoint still under the margin then gets a buffer at its own pin, up
# to three rounds: on the globally routed top one round took 307 endpoints
# from -19.5 ps to +8.0 ps, with setup unchanged.
rename repair_timing rsz_repair_timing
proc repair_timing {args} {
    if {"-hold" ni $args} {
        rsz_repair_timing {*}$args
        return
    }
    set margin 0
    set index [lsearch -exact $args -hold_margin]
    if {$index >= 0} {
        set margin [lindex $args [expr {$index + 1}]]
    }
    if {"-max_buffer_percent" ni $args} {
        lappend args -max_buffer_percent 1
    }
    if {[catch {rsz_repair_timing {*}$args} message]} {
        if {![string match *RSZ-0060* $message]} {
            error $message
        }
        puts "hold repair stopped at its buffer bound: $message"
    }
    for {set round 0} {$round < 3} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {![get_property $pin is_port]} {
                lappend pins [get_full_name $pin]
            }
        }
        foreach pin [short_endpoints [expr {$margin + $::endpoint_hold_extra}]] {
            lappend pins $pin
        }
        if {![llength $pins]} {
            break
        }
        # insert_buffer crashes without the names; it appends a number to each.
        foreach name [lsort -unique $pins] {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
                -buffer_name hold_endpoint -net_name hold_endpoint_net
        }
        puts [format "hold endpoints, round %d: %d pins buffered, hold WNS %.1f ps" $round \
            [llength [lsort -unique $pins]] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    }
}

# Two kinds of endpoint get more margin than the rest, at their own pins.
# Data from the top's clk input ports: the port budgets count from the
# register nearest the mean clock arrival, which flat timing takes over both
# levels' registers, 8.5 ps earlier at FF than over the top's alone, so flat
# timing of d430420's layout read -2.6 ps at the intake (used_q[1]) where the
# top read +5.9 ps. A second, earlier input delay on the ports instead put
# hold buffers on desc_valid's shared net and cost 30 ps of setup at global
# routing. The partitions' input pins: detailed routing took one path into
# u_part_se/credit_limit[4] from +19.9 ps to -10.1 ps on the flow's terms on
# that layout, past the stage's margin. An endpoint gets a buffer only where
# setup can pay for it.
set endpoint_hold_extra 12
set endpoint_setup_floor 100
proc short_endpoints {target} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni [concat $::flow_free_ports $::asynchronous_inputs] && $name ne $::clock_port
                && $name ne "pclk"} {
            lappend inputs $port
        }
    }

    # A search frees the path objects of the one before, so names are read at once.
    set names {}
    foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend names [get_full_name $pin]
        }
    }
    foreach path [find_timing_paths -path_delay min -to [get_pins u_part_*/* -filter "direction==input"] \
            -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set names [lsort -unique $names]

    set pins {}
    foreach name $names {
        set setup [lindex [find_timing_paths -to [get_pins $name] -path_delay max] 0]
        if {$setup ne "" && [get_property $setup slack] > $::endpoint_setup_floor} {
            lappend pins $name
        }
    }
    puts [format "endpoints short of %.1f ps from the input ports or at the partitions: %d, %d with setup to spare" \
        $target [llength $names] [llength $pins]]
    return $pins
}
