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

# Bank cells at their pins
# Scaled into a pin channel, a bank's registers and read gates keep the
# arrangement that the placer gave them away from the bank, up to 400 um
# from their pins. Each cell that meets a bank pin, or shares a two- or
# three-pin net with such a cell, is put at that pin's x on the bank's side
# of the channel instead.
proc bank_pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 3} continue
        lappend nets $net
    }
    return $nets
}
set pinned 0
foreach region [$block getRegions] {
    if {![string match pool_pair* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    set targets {}
    foreach inst [$region getRegionInsts] {
        foreach net [bank_pin_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {![[$other getMaster] isBlock]} continue
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {$pin_y < [$box yMin]} {
                    dict set targets $inst [list $pin_x [$box yMin]]
                } else {
                    dict set targets $inst [list $pin_x [expr {[$box yMax] - 3780}]]
                }
            }
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst [$region getRegionInsts] {
            if {[dict exists $targets $inst]} continue
            foreach net [bank_pin_nets $inst] {
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other ne $inst && [dict exists $targets $other]} {
                        dict set targets $inst [dict get $targets $other]
                    }
                }
            }
        }
    }
    dict for {inst target} $targets {
        lassign $target x y
        set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
        $inst setLocation $x $y
        incr pinned
    }
}
puts "fence: $pinned bank cells put at their pins"

# Gates between pin channels
# A gate that joins the cells of two pairs, or that stands in one pair's
# channel while joined to another's only, is put at the column's west
# edge, level with its cells. In route-17 the round data OR's first gates
# stood in one pair's channel with inputs from the next, and their nets
# crossed the bank between.
set channel_boxes {}
foreach region [$block getRegions] {
    if {[string match pool_pair* [$region getName]]} {
        dict set channel_boxes $region [lindex [$region getBoundaries] 0]
    }
}
set strip_margin [expr {16 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set joined {}
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set region [[$other getInst] getRegion]
            if {$region eq "NULL" || ![dict exists $channel_boxes $region]} continue
            if {$region ni $joined} {
                lappend joined $region
            }
            incr sum_y [lindex [[$other getInst] getLocation] 1]
            incr count
        }
    }
    if {[llength $joined] == 0} continue
    lassign [$inst getLocation] x y
    set inside ""
    dict for {region box} $channel_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set inside $region
        }
    }
    if {[llength $joined] < 2 && ($inside eq "" || $inside in $joined)} continue
    set edge inf
    foreach region $joined {
        set edge [expr {min($edge, [[dict get $channel_boxes $region] xMin])}]
    }
    $inst setLocation [expr {$edge - $strip_margin - [[$inst getMaster] getWidth]}] [expr {$sum_y / $count}]
    incr moved
}
puts "fence: $moved gates between pin channels put at the column's west edge"

# TopMetal1 over the SRAMs
# Global routing blocks Metal4 and Metal5 over the SRAMs and leaves
# TopMetal1 open, so nets that joined two pin channels crossed the bank
# between them there. In route-17, 112 nets did, and the detailed router
# left 202 markers on 14 of them, Metal4 shorts to the banks' supply pins
# where it dropped into the channels. TopMetal1 is blocked over every SRAM,
# 1 um inside its edge, and such nets go round through the strip. The
# power grid is built by now, so its straps over the SRAMs stay.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set dbu [$block getDbUnitsPerMicron]
set blocked 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set sram_box [$inst getBBox]
    odb::dbObstruction_create $block $tm1 [expr {[$sram_box xMin] + $dbu}] [expr {[$sram_box yMin] + $dbu}] \
        [expr {[$sram_box xMax] - $dbu}] [expr {[$sram_box yMax] - $dbu}]
    incr blocked
}
puts "fence: TopMetal1 blocked over $blocked SRAMs"

write_db $out/global_place.odb
