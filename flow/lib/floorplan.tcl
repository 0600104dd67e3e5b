# Floorplan stage: die, rows and tracks, the block's macros and pins, taps, scan swap
source flow/lib/openroad.tcl

read_lefs
read_libs
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set macro_rows 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_rows [expr {$macro_rows + double([$master getHeight]) / $dbu / $row_height}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_swap [$master getName]]]
        set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}

# die size
# A level with a fixed outline gives die_size. Otherwise the die keeps the
# first cut's aspect and is scaled so that cells after placement, taps and
# macros fill the core to the target utilisation. Taps are one per 25 um of
# row, two at each row end and two beside each macro.
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_list 0]
# A block with own_die set makes its own die, core and rows in its floorplan.tcl.
if {![info exists own_die]} {
    if {[info exists die_size]} {
        lassign $die_size die_width die_height
    } else {
        lassign $die_first_cut first_width first_height
        set aspect [expr {$first_width / $first_height}]
        set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $placement_growth)}]
        set tap_area [expr {double([[$db findMaster $tap_master] getWidth]) / $dbu * $row_height}]
        set core_area [expr {($placed_area + $macro_area) / $target_utilisation}]
        set m $core_margin
        for {set pass 0} {$pass < 3} {incr pass} {
            # (w - 2m)(w / aspect - 2m) = core area, for the die width w
            set a [expr {1.0 / $aspect}]
            set b [expr {-2.0 * $m * (1.0 + 1.0 / $aspect)}]
            set c [expr {4.0 * $m * $m - $core_area}]
            set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
            set die_height [expr {$die_width / $aspect}]
            set rows [expr {($die_height - 2 * $m) / $row_height}]
            set taps [expr {$rows * (($die_width - 2 * $m) / 25.0 + 2) + 2 * $macro_rows}]
            set core_area [expr {($placed_area + $macro_area + $taps * $tap_area) / $target_utilisation}]
        }

        # Width snaps to 0.432 um and height to 0.54 um (two rows), so that the M2
        # rails, the site grid and the M4 to M6 tracks repeat alike in every copy.
        set die_width [expr {0.432 * round($die_width / 0.432)}]
        set die_height [expr {0.54 * round($die_height / 0.54)}]
    }

    puts [format "die %.3f x %.3f um: cells %.0f um2, scan swap %.0f um2, macros %.0f um2" \
        $die_width $die_height $cell_area $scan_growth $macro_area]

    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
    source $platform_dir/openRoad/make_tracks.tcl
}

# macros, keep-outs and pins
source flow/$::env(BLOCK)/floorplan.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/lib/scan_swap.tcl

report_design_area
save_stage 2_floorplan
