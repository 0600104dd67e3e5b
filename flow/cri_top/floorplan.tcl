# cri_top die, partitions, macros, notch and pins

proc master_insts {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap {value pitch} {
    return [expr {$pitch * round($value / $pitch)}]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# channels around the partitions; the centre one takes the west-east gap
set edge_channel 2.0
# The north and south channels hold the buffers of the channel and credit
# ports. At 2 um the partitions' halos left them no row, and the south
# buffers went into the corridor, so that every channel wire crossed its
# partition twice (72,000 global routing overflows).
set port_channel 4.0
set centre_channel 10.0
set max_channel 12.0

# partition size, from its abstract
set part_insts [master_insts cri_part]
set part_master [[lindex $part_insts 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# die width and notch
# Two partitions and their channels set the width. x snaps to 0.432 um,
# where the site grid and the M4 to M6 tracks repeat, so the partitions'
# pins stay on our tracks. The notch is a fifth of the width deep.
set part_x(w) [snap $edge_channel 0.432]
set part_x(e) [snap [expr {$part_x(w) + $part_width + $centre_channel}] 0.432]
set die_width [expr {0.432 * ceil(($part_x(e) + $part_width + $edge_channel) / 0.432)}]
set notch_depth [snap [expr {$die_width / 5}] $site_width]
set notch_west [expr {$die_width - $notch_depth}]

# spine area
# Scan flops as they are swapped in, and the share that repair adds.
set spine_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_swap [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
    }
    set spine_area [expr {$spine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spine_area [expr {$spine_area * (1.0 + $placement_growth)}]

# descriptor table macros, with their halos and hold buffer room
# Each macro input needs about five hold buffers (BUFx2, 0.073 um2) near its
# pins, in a strip that holds them at 60% density.
set table_insts [master_insts fakeregfile_64x64]
set table_area 0.0
foreach inst $table_insts {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set room($inst) [expr {$site_width * ceil($inputs * 5 * 0.0729 / $height / 0.6 / $site_width)}]
    set table_area [expr {$table_area + ($width + 2 * $macro_halo + $room($inst)) * ($height + 2 * $macro_halo)}]
}

# spine corridor
# It runs from the west edge to the notch, at least the first cut's 30 um
# tall, and tall enough that its rows and those of the centre channels hold
# the spine at the target utilisation. The notch is as tall as the corridor.
set centre_rows [expr {2 * ($part_x(e) - $part_x(w) - $part_width - 2 * $macro_halo) * $part_height}]
set needed [expr {($spine_area / $target_utilisation - $centre_rows + $table_area) / $notch_west \
    - 2 * ($edge_channel - $macro_halo)}]
set corridor_height [expr {0.54 * ceil(max(30.0, $needed) / 0.54)}]
set part_y(s) [snap $port_channel $row_height]
set corridor_south [snap [expr {$part_y(s) + $part_height + $edge_channel}] $row_height]
set corridor_north [expr {$corridor_south + $corridor_height}]
set part_y(n) [snap [expr {$corridor_north + $edge_channel}] $row_height]
set die_height [expr {0.54 * ceil(($part_y(n) + $part_height + $port_channel) / 0.54)}]
puts [format "spine %.0f um2 with growth, corridor %.2f um tall (%.2f needed), die %.3f x %.3f um" \
    $spine_area $corridor_height $needed $die_width $die_height]
puts [format "notch x %.3f to %.3f, y %.3f to %.3f" $notch_west $die_width $corridor_south $corridor_north]

# die, and a core that leaves out the notch
# The core stands half an edge channel inside the die, and the partitions'
# halos cut away the rows left in the edge channels. The core keeps one row
# clear above and below the notch, so that no supply rail reaches into it.
set core_west [expr {$edge_channel / 2}]
set core_south [expr {$edge_channel / 2}]
set core_east [expr {$die_width - $edge_channel / 2}]
set core_north [expr {$die_height - $edge_channel / 2}]
set rows_notch_west [expr {$site_width * floor($notch_west / $site_width)}]
set rows_notch_south [expr {$row_height * (floor($corridor_south / $row_height) - 1)}]
set rows_notch_north [expr {$row_height * (ceil($corridor_north / $row_height) + 1)}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $core_west $core_south $core_east $core_south \
        $core_east $rows_notch_south $rows_notch_west $rows_notch_south \
        $rows_notch_west $rows_notch_north $core_east $rows_notch_north \
        $core_east $core_north $core_west $core_north]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# North copies stand at R0 and south copies are mirrored (MX), so every copy
# has its spine-side pins on the corridor and its channel pins on the outer
# edge.
set part_orient(n) R0
set part_orient(s) MX

set channels [dict create \
    west $part_x(w) \
    centre [expr {$part_x(e) - $part_x(w) - $part_width}] \
    east [expr {$die_width - $part_x(e) - $part_width}] \
    south $part_y(s) \
    north [expr {$die_height - $part_y(n) - $part_height}] \
    corridor_south [expr {$corridor_south - $part_y(s) - $part_height}] \
    corridor_north [expr {$part_y(n) - $corridor_north}]]
dict for {name width} $channels {
    if {$width < 0 || $width > $max_channel} {
        utl::error FLW 101 [format "partition %.3f x %.3f um leaves a %s channel of %.3f um" \
            $part_width $part_height $name $width]
    }
    puts [format "%s channel %.3f um" $name $width]
}

foreach inst $part_insts {
    if {![regexp {_([ns])([ew])$} [$inst getName] -> row column]} {
        utl::error FLW 102 "partition [$inst getName] has no corner in its name"
    }
    place_macro -macro_name [$inst getName] -location [list $part_x($column) $part_y($row)] \
        -orientation $part_orient($row) -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at (%.3f, %.3f) %s" [$inst getName] $part_x($column) $part_y($row) $part_orient($row)]
}

# descriptor table macros
# Both stand at the west end beside the intake, mirrored (MY) so that their
# pins face east into the spine. The strip to their west holds the intake and
# APB registers next to their pins. A soft blockage keeps global placement
# out of each hold buffer strip, while repair may still use it.
set table_west_strip 12.0
set table_gap 10.0
# Each table after the first stands a whole number of the detailed router's
# workers (7 global routing tiles of 0.57 um, counted from the die's corner)
# east of the first, so that every pin edge stands alike in the worker grid.
# With a plain 10 um gap, table B's pin edge stood 1.19 um inside a worker's
# east boundary, and the first detailed route stopped there (DRT-0255, no
# path from four of its pins to the worker's edge), where table A, 0.40 um
# past a boundary, routed.
set router_worker [expr {7 * 0.57}]
set table_x $table_west_strip
set first_table_x {}
foreach inst $table_insts {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [snap $table_x $site_width]
    if {$first_table_x eq {}} {
        set first_table_x $x
    } else {
        set workers [expr {int(ceil(($x - $first_table_x) / $router_worker - 1e-6))}]
        set x [snap [expr {$first_table_x + $workers * $router_worker}] $site_width]
    }
    # The y sits on a row boundary that is also a multiple of the M4 pitch
    # (0.048 um), as the partition's queue macros do, so that the pins on the
    # macro's east edge land on M4 tracks. On the row grid alone both tables
    # stood 18 nm off the tracks, every one of their pins needed an access
    # point off the track (DRT-0418), and the first detailed route stopped
    # at four of table B's pins (DRT-0255).
    set y [snap [expr {($corridor_south + $corridor_north - $height) / 2}] $row_height]
    while {abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
        set y [expr {$y - $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at (%.3f, %.3f) MY, hold buffer room %.2f um" [$inst getName] $x $y $room($inst)]

    set room_west [expr {$x + $width + $macro_halo}]
    set blockage [odb::dbBlockage_create $block [to_dbu $room_west] [to_dbu $y] \
        [to_dbu [expr {$room_west + $room($inst)}]] [to_dbu [expr {$y + $height}]]]
    $blockage setSoft

    set table_x [expr {$x + $width + $table_gap}]
}

# notch
# The SM's L1 tag pipeline sits here: no cell, wire or via of ours.
set notch_box [list [to_dbu $notch_west] [to_dbu $corridor_south] \
    [to_dbu $die_width] [to_dbu $corridor_north]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# channel pins
# Each top pin sits on the die edge straight across the edge channel from the
# partition pin that drives or takes it, on the same layer.
foreach inst $part_insts {
    regexp {_([ns])[ew]$} [$inst getName] -> row
    set edge_y [expr {$row eq "n" ? $die_height : 0.0}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^chan_(valid|data|credit)\[} [$mterm getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set port [lindex [[$iterm getNet] getBTerms] 0]
        place_pin -pin_name [$port getName] -layer [$layer getName] \
            -location [list $x $edge_y] -pin_size [list [expr {[$layer getWidth] / double($dbu)}] 0.5] \
            -force_to_die_boundary
    }
}

# core clock and resets
# clk enters at the middle of the corridor, where its trunk starts east.
set clock_y [expr {($corridor_south + $corridor_north) / 2}]
foreach {name offset} {clk 0.0 rst_n 1.2 link_rst_n -1.2} {
    place_pin -pin_name $name -layer M4 -location [list 0.0 [expr {$clock_y + $offset}]] \
        -pin_size {0.5 0.024} -force_to_die_boundary
}

# west pins
# All face the corridor: scan in its southern fifth, APB in its northern
# fifth, and descriptor and retire between them.
set fifth [expr {$corridor_height / 5}]
set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region left:$corridor_south-[expr {$corridor_south + $fifth}]
set_io_pin_constraint -pin_names [get_ports {desc_* retire_*}] \
    -region left:[expr {$corridor_south + $fifth}]-[expr {$corridor_north - $fifth}]
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
    -region left:[expr {$corridor_north - $fifth}]-$corridor_north
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
