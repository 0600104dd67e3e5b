# cri_part macros, keep-outs and pins

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set slice_width [expr {($core_right - $core_left) / 4.0}]

# queue macros
# Each channel slice (a vertical quarter, one per local channel) holds its
# queue macro at mid-height on the slice's east side. The macro's pins are all
# on its west edge (M4), so at R0 they face the slice's logic.
set queue_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend queue_macros [list [$inst getName] $inst]
    }
}
if {[llength $queue_macros] != 4} {
    utl::error FLW 10 "expected four fakeregfile_128x64 queue macros, found [llength $queue_macros]"
}

# The macro's y sits on a row boundary that is also a multiple of the M4
# pitch (0.048 um), so that its pins land on M4 tracks.
set channel 0
foreach entry [lsort -dictionary -index 0 $queue_macros] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]

    set slice_right [expr {$core_left + ($channel + 1) * $slice_width}]
    if {$channel < 3} {
        set slice_right [expr {$slice_right - $macro_halo}]
    }
    set x [expr {$core_left + $site_width * floor(($slice_right - $macro_width - $core_left) / $site_width)}]
    set y_mid [expr {($core_bottom + $core_top - $macro_height) / 2.0}]
    set y [expr {$core_bottom + $row_height * round(($y_mid - $core_bottom) / $row_height)}]
    while {abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
        set y [expr {$y - $row_height}]
    }

    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%s channel %d at (%.3f, %.3f) R0" [$inst getName] $channel $x $y]

    # hold buffer room
    # Each macro input needs about five hold buffers (BUFx2, 0.073 um2) near
    # the pin edge. A soft blockage keeps global placement out of a strip
    # that holds them at 60% density, while repair may still use it.
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set room [expr {$inputs * 5 * 0.0729 / $macro_height / 0.6}]
    set room [expr {$site_width * ceil($room / $site_width)}]
    set blockage_right [expr {$x - $macro_halo}]
    set blockage_left [expr {$blockage_right - $room}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($blockage_left * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($blockage_right * $dbu)}] [expr {round(($y + $macro_height) * $dbu)}]]
    $blockage setSoft
    puts [format "  %d inputs, hold buffer room %.2f um wide" $inputs $room]

    incr channel
}

# pins
# Channel pins leave on the top (outer) edge above their slice. Spine-side
# pins sit on the bottom edge between x = 2 and 62 um, which lies over the
# spine in every instance: one window for each channel's links in channel
# order, then the shared allocate broadcast, busy vector, clock, resets and scan.
proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

for {set j 0} {$j < 4} {incr j} {
    set pins [list "chan_valid\[$j\]"]
    lappend pins {*}[bus_bits chan_data [expr {64 * $j}] [expr {64 * $j + 63}]]
    lappend pins "chan_credit\[$j\]"
    set left [expr {$core_left + $j * $slice_width + 1.0}]
    set right [expr {$core_left + ($j + 1) * $slice_width - 1.0}]
    set_io_pin_constraint -pin_names $pins -region top:$left-$right -group -order
}

set spine_windows {}
for {set j 0} {$j < 4} {incr j} {
    set pins [list "wr_valid\[$j\]"]
    lappend pins {*}[bus_bits wr_data [expr {64 * $j}] [expr {64 * $j + 63}]]
    lappend pins {*}[bus_bits credit_limit [expr {6 * $j}] [expr {6 * $j + 5}]]
    lappend pins "iss_valid\[$j\]"
    lappend pins {*}[bus_bits iss_slot [expr {5 * $j}] [expr {5 * $j + 4}]]
    lappend pins "credit_error\[$j\]"
    lappend spine_windows $pins
}
set pins {alloc_valid}
lappend pins {*}[bus_bits alloc_slot 0 4]
lappend pins {*}[bus_bits slot_busy 0 31]
lappend pins clk rst_n link_rst_n scan_en
lappend pins {*}[bus_bits scan_in 0 3] {*}[bus_bits scan_out 0 3]
lappend spine_windows $pins

# Windows share the 60 um in proportion to their pin counts.
set spine_pins 0
foreach pins $spine_windows {
    incr spine_pins [llength $pins]
}
set left 2.0
foreach pins $spine_windows {
    set right [expr {$left + 60.0 * [llength $pins] / $spine_pins}]
    set_io_pin_constraint -pin_names $pins -region bottom:$left-$right -group -order
    set left $right
}

place_pins -hor_layers M4 -ver_layers M5
