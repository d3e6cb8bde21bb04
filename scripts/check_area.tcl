# Partition utilisation, and plain channel widths at the top
# CHECK_DB names the database and DESIGN its level. UTILISATION_LIMIT (%) and
# CHANNEL_LIMIT (um) may tighten the specification's 53% and 100 um.
set design $::env(DESIGN)
set utilisation_limit [expr {[info exists ::env(UTILISATION_LIMIT)] ? $::env(UTILISATION_LIMIT) : 53.0}]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 100.0}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    puts "FAIL  check_area: $::env(CHECK_DB) holds no block $design"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failed 0
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc result {ok text} {
    if {!$ok} {
        incr ::failed
    }
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
}

# Fillers and decaps take no part in utilisation.
proc counted {master} {
    return [expr {![regexp {^sg13g2_(fill|decap)} [$master getName]]}]
}

# Utilisation
# Cells, macros and taps over the core area.
if {$design eq "ddc_lane"} {
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[counted $master]} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set utilisation [expr {100.0 * $used / $core_area}]
    result [expr {$utilisation <= $utilisation_limit}] [format "utilisation %.2f%% (limit %.1f%%): %.0f um2 of %.0f um2 core" \
        $utilisation $utilisation_limit $used $core_area]
}

# Plain channels
# A channel is the space between facing edges of two macros, a macro and a
# placement blockage, or either of them and the die edge, where no other
# obstacle stands between the two. It is plain when only routing passes
# there: repeaters, ties, diodes and fillers aside, cells cover less than a
# tenth of it.
if {$design eq "ddc_top"} {
    set die [$block getDieArea]
    set die_lx [um [$die xMin]]
    set die_ly [um [$die yMin]]
    set die_ux [um [$die xMax]]
    set die_uy [um [$die yMax]]
    set obstacles [list \
        [list "west edge" [expr {$die_lx - 1}] $die_ly $die_lx $die_uy] \
        [list "south edge" $die_lx [expr {$die_ly - 1}] $die_ux $die_ly] \
        [list "east edge" $die_ux $die_ly [expr {$die_ux + 1}] $die_uy] \
        [list "north edge" $die_lx $die_uy $die_ux [expr {$die_uy + 1}]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list "blockage" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|tie|antenna|fill|decap)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        lappend cells [list [um $x] [um $y] [um [expr {$x + [$master getWidth]}]] [um [expr {$y + [$master getHeight]}]]]
    }

    set channels 0
    foreach first $obstacles {
        lassign $first name lx ly ux uy
        foreach second $obstacles {
            lassign $second other olx oly oux ouy
            if {[string match "* edge" $name] && [string match "* edge" $other]} continue
            foreach direction {east north} {
                if {$direction eq "east"} {
                    set overlap [expr {min($uy, $ouy) - max($ly, $oly)}]
                    set gap [expr {$olx - $ux}]
                    set box [list $ux [expr {max($ly, $oly)}] $olx [expr {min($uy, $ouy)}]]
                } else {
                    set overlap [expr {min($ux, $oux) - max($lx, $olx)}]
                    set gap [expr {$oly - $uy}]
                    set box [list [expr {max($lx, $olx)}] $uy [expr {min($ux, $oux)}] $oly]
                }
                if {$overlap <= 0 || $gap <= 0.01} continue
                lassign $box blx bly bux buy

                # Facing edges only: no third obstacle stands between them.
                set shadowed 0
                foreach third $obstacles {
                    lassign $third tname tlx tly tux tuy
                    if {$tname ne $name && $tname ne $other && $tlx < $bux && $blx < $tux && $tly < $buy && $bly < $tuy} {
                        set shadowed 1
                    }
                }
                if {$shadowed} continue

                # A channel whose logic covers a tenth of it or more is a
                # logic region (a pin channel with its registers, say).
                set logic_area 0.0
                foreach cell $cells {
                    lassign $cell clx cly cux cuy
                    set dx [expr {min($cux, $bux) - max($clx, $blx)}]
                    set dy [expr {min($cuy, $buy) - max($cly, $bly)}]
                    if {$dx > 0 && $dy > 0} {
                        set logic_area [expr {$logic_area + $dx * $dy}]
                    }
                }
                set density [expr {100.0 * $logic_area / (($bux - $blx) * ($buy - $bly))}]
                if {$density >= 10.0} {
                    puts [format "      channel %s to %s: %.1f um, logic region (%.0f%% logic)" $name $other $gap $density]
                    continue
                }
                incr channels
                result [expr {$gap <= $channel_limit}] [format "channel %s to %s: %.1f um (limit %.0f um), %.1f%% logic" \
                    $name $other $gap $channel_limit $density]
            }
        }
    }
    if {$channels == 0} {
        result 0 "check_area: no plain channel found, which a floorplan with macros always has"
    }
}

puts "check_area $design: $failed failed"
if {$failed} {
    exit 1
}
