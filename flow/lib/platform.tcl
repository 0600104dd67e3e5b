# ASAP7 kit views, shared by Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# corner tags: slow is SS at 0.63 V and 100 C, fast is FF
set corner_tags {slow SS fast FF typical TT}

# Liberty files of one corner for the Vt flavours in vt_list (L, R, SL)
proc kit_libs {corner vts} {
    global lib_dir corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vts {
        set flavour [string map {L LVT R RVT SL SLVT} $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    return $files
}

proc kit_lefs {vts} {
    global lef_dir
    set files {}
    foreach vt $vts {
        lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    return $files
}

# the queue and table macros have one typical view, used at every corner
# A hardened block's views come from its own build (block_views in setup.tcl):
# NAME.lef and NAME_CORNER.lib in the folder given for NAME.
proc macro_lib {name {corner slow}} {
    if {[info exists ::block_views] && [dict exists $::block_views $name]} {
        return [dict get $::block_views $name]/${name}_$corner.lib
    }
    return $::lib_dir/$name.lib
}

proc macro_lef {name} {
    if {[info exists ::block_views] && [dict exists $::block_views $name]} {
        return [dict get $::block_views $name]/$name.lef
    }
    return $::lef_dir/$name.lef
}
