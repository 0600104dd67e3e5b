# Power grid stage
source flow/lib/openroad.tcl
load_stage 2_floorplan
set block [ord::get_db_block]

# A block with its own grid (flow/BLOCK/pdn.tcl) builds it there.
if {[file exists flow/$::env(BLOCK)/pdn.tcl]} {
    source flow/$::env(BLOCK)/pdn.tcl
} else {
    # supplies
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # standard cell grid
    # M1 and M2 rails on every row, M5 and M6 straps across the whole block, the
    # macros included, with the block's supply pins on the straps of the top layer.
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # macros
    # The M5 straps that cross a macro land on its M4 supply pins.
    define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}

    pdngen
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies

save_stage 3_pdn
