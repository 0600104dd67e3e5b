# Netlist of a placed block for the scan flush: openroad -no_init -exit, with
# SCAN_FLUSH_DB and SCAN_FLUSH_NETLIST set
read_db $::env(SCAN_FLUSH_DB)

# Tap cells and other cells without signal pins have no Liberty view, so the
# netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0 && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: [join $physical]"

write_verilog -remove_cells $physical $::env(SCAN_FLUSH_NETLIST)
