#!/bin/sh
# The floorplan check must reject a damaged input for each fault planted in
# it: tests/cases/bad_floorplan.def for the partition, and for the top a copy
# of the placed database damaged under build/checks.
# sh tests/test_check_floorplan.sh [cri_part | cri_top [TOP_DB]]
level=${1:-cri_part}
failed=0

expect() {
    if ! printf '%s\n' "$output" | grep '^MISS ' | grep -qF "$1"; then
        echo "not reported: $1"
        failed=1
    fi
}

case $level in
cri_part)
    output=$(openroad -python -exit scripts/check_floorplan.py cri_part tests/cases/bad_floorplan.def 2>&1)
    status=$?

    expect "q0 has its pins on the east edge"
    expect "rows run into the keep-out of q2"
    expect "q1 has no hold buffer room"
    expect "port chan_valid[0] is on the bottom edge"
    expect "scan flops miss scan_en, such as ['stray']"
    expect "scan flops are on no chain, such as ['stray']"
    expect "scan chain 1 has no scan_in[1]"
    expect "utilisation 37.2% is not within"
    ;;
cri_top)
    database=${2:-build/cri_top/5_place.odb}
    work=build/checks
    mkdir -p $work
    if [ ! -f "$database" ]; then
        echo "$database not found"
        echo "0 passed, 1 failed"
        exit 1
    fi

    # One fault of each kind: a partition moved 3 um east and another turned,
    # a descriptor macro moved east and the other 18 nm off the M4 tracks, a cell in the notch and the notch open
    # on M5, a west pin moved to the
    # east edge, a partition's scan output left open, a partition off
    # scan_en, a partition and an APB flop each on the other clock.
    cat > $work/damage_top.tcl <<'TCL'
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set moved [$block findInst u_part_ne]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 3 * $dbu}] $y
$moved setPlacementStatus FIRM

set turned [$block findInst u_part_sw]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {150 * $dbu}] $y
        $inst setPlacementStatus FIRM
        puts "moved [$inst getName] east"
        break
    }
}
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend tables $inst
    }
}
set lifted [lindex $tables end]
lassign [$lifted getLocation] x y
$lifted setPlacementStatus PLACED
$lifted setLocation $x [expr {$y + 18}]
$lifted setPlacementStatus FIRM
puts "moved [$lifted getName] 18 nm north, off the M4 tracks"
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {200 * $dbu}] [expr {100 * $dbu}]
        puts "moved [$inst getName] into the notch"
        break
    }
}
# a signal wire across the notch, on a net of its own
set probe [odb::dbNet_create $block notch_probe]
set wire [odb::dbWire_create $probe]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[$block getDataBase] getTech] findLayer M3] ROUTED
$encoder addPoint [expr {195 * $dbu}] [expr {100 * $dbu}]
$encoder addPoint [expr {205 * $dbu}] [expr {100 * $dbu}]
$encoder end
puts "drew a wire of notch_probe across the notch"
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

set pin [lindex [[$block findBTerm desc_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [expr {[$shape xMax] - [$shape xMin]}]
set height [expr {[$shape yMax] - [$shape yMin]}]
set east [[$block getDieArea] xMax]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {$east - $width}] [expr {150 * $dbu}] $east [expr {150 * $dbu + $height}]

[[$block findInst u_part_se] findITerm {scan_out[3]}] disconnect
[[$block findInst u_part_nw] findITerm scan_en] disconnect
set pin [[$block findInst u_part_ne] findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm pclk] getNet]
set core_clock [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {[string match *u_apb_regs* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $core_clock
        puts "moved [$inst getName] to clk"
        break
    }
}
write_db $::env(CHECK_BAD_DB)
TCL
    CHECK_DB=$database CHECK_BAD_DB=$work/bad_top.odb timeout 300 openroad -no_init -threads 4 -exit \
        $work/damage_top.tcl > $work/damage_top.log 2>&1
    if [ $? -ne 0 ] || [ ! -f $work/bad_top.odb ]; then
        echo "damaged database not written, see $work/damage_top.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
    output=$(openroad -python -exit scripts/check_floorplan.py cri_top $work/bad_top.odb 2>&1)
    status=$?

    expect "channel u_part_ne east edge is -0.840 um, not 0 to 12.0 um"
    expect "channel u_part_nw centre is 12.936 um, not 0 to 12.0 um"
    expect "ports of u_part_ne are not on the top edge across from its pins"
    expect "u_part_sw stands at R0, not MX"
    expect "is not in the western half of the corridor"
    expect "u_spine.u_desc_table.u_table_b.u_macro: 206 of 206 signal pins are off the M4 tracks"
    expect "1 cells in the notch"
    expect "the notch is not obstructed on ['M5']"
    expect "nets have shapes in the notch, such as ['notch_probe']"
    expect "ports are not on the west edge within"
    expect "such as desc_valid on the east edge"
    expect "u_part_se/scan_out[3] reaches [], not scan_out[15]"
    expect "u_part_nw misses scan_en"
    expect "u_part_ne is clocked from pclk, not clk"
    expect "scan chain 19 has flops on ['clk', 'pclk'], not only on pclk"
    ;;
*)
    echo "no level $level"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

if [ $status -ne 1 ]; then
    echo "the check exited with $status, not 1"
    failed=1
fi
if [ $failed -ne 0 ]; then
    printf '%s\n' "$output" | tail -20
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
