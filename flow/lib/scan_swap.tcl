# Scan swap: every plain flop becomes its scan twin in place

# SDFH keeps DFFHQN's QN output, so the function is unchanged with SE low.
# Shift runs SI to QN inverted, which the chains accept. SI stays open until
# the chains are stitched after global placement. The two masters differ in
# pins, so odb can't swap them: the scan flop is a new instance that takes
# the old one's nets and name.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_swap $name]]
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
}

# A plain flop or latch left over would be missing from every chain.
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 21 "[$inst getName] ($name) has no scan twin"
    }
}
puts "scan swap: $swapped flops"
