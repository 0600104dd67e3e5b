# cri_top detailed routing: the shared stage (flow/lib/droute.tcl), after one
# edit of the power grid.
#
# The descriptor table macros have their M4 pins on one edge. Beside table
# B's pin edge, a VSS and a VDD M5 strap of the spine's grid stand 0.48 to
# 0.79 um from the pins, and the first detailed route stopped on four of
# that macro's pins (DRT-0255, no path from the pin to the next worker),
# while table A, whose nearest straps stand 1.56 um off, routed. The straps
# are cut over the macro's height and a margin: over the macro they meet no
# rail (the rows start past the halo), so each end stays joined to the M6
# straps through its own vias.
source flow/lib/openroad.tcl
load_stage 7_groute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_keepout [expr {round(1.2 * $dbu)}]
set end_margin [expr {round(1.0 * $dbu)}]
set cut 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set box [$inst getBBox]
    # The kit's macro has its pins on its west edge; mirrored, on its east.
    if {[$inst getOrient] in {MY R180}} {
        set zone [list [$box xMax] [expr {[$box xMax] + $pin_keepout}]]
    } else {
        set zone [list [expr {[$box xMin] - $pin_keepout}] [$box xMin]]
    }
    lassign $zone zone_x0 zone_x1
    set cut_y0 [expr {[$box yMin] - $end_margin}]
    set cut_y1 [expr {[$box yMax] + $end_margin}]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] <= $zone_x0 || [$sbox xMin] >= $zone_x1} {
                    continue
                }
                if {[$sbox yMax] <= $cut_y0 || [$sbox yMin] >= $cut_y1} {
                    continue
                }
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] eq "M5"} {
                        odb::dbSBox_destroy $sbox
                    }
                    continue
                }
                if {[[$sbox getTechLayer] getName] ne "M5"} {
                    continue
                }
                set x0 [$sbox xMin]
                set x1 [$sbox xMax]
                set y0 [$sbox yMin]
                set y1 [$sbox yMax]
                set shape [$sbox getWireShapeType]
                set layer [$sbox getTechLayer]
                odb::dbSBox_destroy $sbox
                if {$y0 < $cut_y0} {
                    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $cut_y0 $shape
                }
                if {$y1 > $cut_y1} {
                    odb::dbSBox_create $swire $layer $x0 $cut_y1 $x1 $y1 $shape
                }
                puts [format "grid edit: %s M5 strap at x %.3f cut from y %.3f to %.3f beside %s" \
                    $net_name [expr {double($x0) / $dbu}] [expr {double($cut_y0) / $dbu}] \
                    [expr {double($cut_y1) / $dbu}] [$inst getName]]
                incr cut
            }
        }
    }
}
puts "grid edit: $cut M5 straps cut beside the descriptor table macros' pins"

# from here as flow/lib/droute.tcl
detailed_route -output_drc $build/8_droute.drc.rpt -output_maze $build/8_droute.maze.log \
    -droute_end_iter 64 -verbose 1

# The kit has no antenna diode, so a violation here is a fault to fix in the
# layout, not one the flow can repair.
set antenna_nets [check_antennas -report_file $build/8_droute.antenna.rpt]

# fillers in every gap, in the flavour of the cells around them
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The router reports what it left: any count but zero stops the flow.
set drc_count 0
if {[file exists $build/8_droute.drc.rpt]} {
    set drc [open $build/8_droute.drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $drc]]
    close $drc
}
puts "detailed route: $drc_count violations, $antenna_nets antenna nets"
save_stage 8_droute
if {$drc_count} {
    utl::error FLW 5 "detailed routing left $drc_count violations ($build/8_droute.drc.rpt)"
}
