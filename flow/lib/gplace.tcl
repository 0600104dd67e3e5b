# Global placement stage, with the scan chains stitched by location
source flow/lib/openroad.tcl
load_stage 3_pdn
set block [ord::get_db_block]
read_constraints

global_placement -timing_driven -density $place_density

# Timing-driven placement keeps the buffers that its repair added.
global_connect

source flow/lib/scan_stitch.tcl

# flow checks
check_macros $macro_halo
check_supplies
check_constrained

save_stage 4_gplace
