# Extraction of a routed stage into a SPEF, in a session of its own: RCX
# rewrites the wires that it reads and drops the router's patches, so a
# session that extracts never saves its database, and a later stage that
# edits the routed database reads this SPEF instead.
source flow/lib/openroad.tcl
set stage $::env(STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
