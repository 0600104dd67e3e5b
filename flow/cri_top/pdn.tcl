# cri_top power grid: rails and straps for the spine, an M7 to M9 mesh over the die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripe offsets count from the core's corner to a strap's centre, and the
# bump grid from the die's corner.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / [$block getDbUnitsPerMicron]}]
set core_y [expr {double([$core yMin]) / [$block getDbUnitsPerMicron]}]

# spine cells
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5

# mesh
# M7 runs over the partitions too, where it lands on their M6 supply pins.
# M8 and M9 pairs repeat every 8 um with VDD centred at x = 4 + 8k and VSS
# at 8k (M9), so each bump of the SM's 40 um grids (VDD at x = 20 + 40i,
# VSS at 40i) lands on a strap of its own net.
set mesh_width 1.6
set mesh_pitch 8.0
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0 \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {4.0 - $core_y}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {4.0 - $core_x}] -starts_with POWER -extend_to_boundary

# vias
# The stock via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing, so their cut pitch is set here.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M6 supply pins take the M7 straps that cross them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cri_part -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# descriptor table macros
# The M5 straps that cross a macro land on its M4 supply pins.
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid table -layers {M4 M5}

pdngen
