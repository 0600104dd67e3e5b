# Scan chains, stitched by location after global placement

# The scan flops are cut into equal vertical bands, one chain a band from
# west to east. A chain climbs the western half of its band and comes back
# down the eastern half, so it starts and ends near the spine-side scan pins.
set scan_masters [dict values $scan_swap]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [expr {($total - $first) / ($scan_chains - $chain)}]
    set band [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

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

    # scan_in[chain], SI to QN through the band, then scan_out[chain]
    set port [$block findBTerm "$scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "$scan_in\[$chain\]"]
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
    set port [$block findBTerm "$scan_out\[$chain\]"]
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
    puts "scan chain $chain: $count flops"
}
