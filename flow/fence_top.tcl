# Fenced cells into their regions after global placement
source [file dirname [info script]]/setup.tcl

read_db $out/global_place.odb

# The global placer keeps to no region, so each region's cells are moved
# into its box with their placed arrangement scaled to fit, and the place
# stage legalises them there.
set block [ord::get_db_block]
set regions 0
foreach region [$block getRegions] {
    set insts [$region getRegionInsts]
    set boxes [$region getBoundaries]
    if {[llength $insts] == 0 || [llength $boxes] != 1} {
        error "fence: region [$region getName] needs cells and one box"
    }
    set box [lindex $boxes 0]
    set from_lx inf
    set from_ly inf
    set from_ux -inf
    set from_uy -inf
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set from_lx [expr {min($from_lx, $x)}]
        set from_ly [expr {min($from_ly, $y)}]
        set from_ux [expr {max($from_ux, $x)}]
        set from_uy [expr {max($from_uy, $y)}]
    }
    set scale_x [expr {double([$box xMax] - [$box xMin] - 20000) / max($from_ux - $from_lx, 1)}]
    set scale_y [expr {double([$box yMax] - [$box yMin] - 10000) / max($from_uy - $from_ly, 1)}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[$box xMin] + round(($x - $from_lx) * $scale_x)}] \
            [expr {[$box yMin] + round(($y - $from_ly) * $scale_y)}]
    }
    puts [format "fence: %d cells of region %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [llength $insts] [$region getName] \
        [ord::dbu_to_microns $from_lx] [ord::dbu_to_microns $from_ly] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr regions
}
if {$regions == 0} {
    error "fence: no region in the floorplan"
}

write_db $out/global_place.odb
