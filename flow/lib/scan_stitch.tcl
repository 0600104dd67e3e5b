# Scan chains, stitched by location after global placement

# Chain c uses port bit c, or the c-th entry of scan_ports, and takes only
# the flops of its clock in scan_clocks (all flops where that is not set).
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set next "NULL"
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    return ""
}

if {![info exists scan_ports]} {
    set scan_ports {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend scan_ports $chain
    }
}
if {![info exists scan_never_last]} {
    set scan_never_last {}
}

# The scan flops of each clock are cut into equal vertical bands, one chain a
# band from west to east. A chain climbs the western half of its band and
# comes back down the eastern half, so it starts and ends near the
# spine-side scan pins.
# Repair may have resized a scan flop or changed its Vt, so any flop with an
# SI pin is taken.
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock ""
    if {[info exists scan_clocks]} {
        set clock [clock_root [$inst findITerm CLK]]
    }
    set box [$inst getBBox]
    dict lappend flops_of $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists scan_clocks]} {
    foreach clock [dict keys $flops_of] {
        if {$clock ni $scan_clocks} {
            utl::error FLW 22 "[llength [dict get $flops_of $clock]] scan flops on clock '$clock' have no chain"
        }
    }
}

set chains_left [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {[info exists scan_clocks] ? [lindex $scan_clocks $chain] : ""}]
    dict incr chains_left $clock
}
set taken [dict create]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {[info exists scan_clocks] ? [lindex $scan_clocks $chain] : ""}]
    set flops [lsort -integer -index 1 [dict get $flops_of $clock]]
    set first [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : 0}]
    set total [llength $flops]
    set count [expr {($total - $first) / [dict get $chains_left $clock]}]
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    dict set taken $clock [expr {$first + $count}]
    dict incr chains_left $clock -1

    set middle [lindex $band [expr {$count / 2}] 1]
    set up {}
    set down {}
    foreach flop $band {
        if {[lindex $flop 1] < $middle} {
            lappend up $flop
        } else {
            lappend down $flop
        }
    }
    set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]

    # A synchroniser's first stage never drives a scan output, so one that
    # would end the chain moves to its start.
    for {set tries 0} {$tries < [llength $order]} {incr tries} {
        set name [[lindex $order end 0] getName]
        set never 0
        foreach pattern $scan_never_last {
            if {[string match $pattern $name]} {
                set never 1
            }
        }
        if {!$never} {
            break
        }
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # scan_in[port], SI to QN through the band, then scan_out[port]
    set bit [lindex $scan_ports $chain]
    set port [$block findBTerm "$scan_in\[$bit\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "$scan_in\[$bit\]"]
    }
    set previous [$port getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # The RTL ties scan_out low. The tie and its buffer go once nothing else
    # reads them.
    set port [$block findBTerm "$scan_out\[$bit\]"]
    set net [$port getNet]
    $port disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
    $port connect $previous
    puts "scan chain $bit ($clock): $count flops, ending on [[lindex $order end 0] getName]"
}
