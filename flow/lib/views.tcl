# Abstract views for the level above: one corner a session, CORNER from make
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count $threads

read_db $build/5_place.odb
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [kit_libs $corner $vt_list] {
    read_liberty -corner $corner $lib
}
foreach macro $macros {
    read_liberty -corner $corner [macro_lib $macro $corner]
}
source $platform_dir/setRC.tcl

# The SDC leaves out its drivers when timing_views is set, and scan_en
# stays at 0, so the views are functional.
set timing_views 1
source $func_sdc
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

    # The top mirrors two of the four copies, which the LEF must allow.
    set lef [open $build/views/$design.lef]
    set text [read $lef]
    close $lef
    regsub {(\n  SIZE [^\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text
    set lef [open $build/views/$design.lef w]
    puts -nonewline $lef $text
    close $lef
}
