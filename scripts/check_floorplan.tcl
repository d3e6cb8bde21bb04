# Floorplan check of a placed level: constraints, macros, keep-out, pins, layers, supplies, utilisation
# CHECK_DB names the database; DESIGN, OUT and SDC are set as for the flow.
set database $::env(CHECK_DB)
source [file dirname [info script]]/../flow/setup.tcl
read_db $database
source $platform/setRC.tcl

set passed 0
set failed 0
proc result {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $item: $detail"
    } else {
        incr ::failed
        puts "FAIL  $item: $detail"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Constraints
# Every warning while the SDC is read means a name that matches nothing.
tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
set unmatched [regexp -all -line {^\[WARNING STA-} $sdc_log]
result [expr {$unmatched == 0}] sdc "$unmatched warnings while reading [file tail $::env(SDC)]"
if {$unmatched} {
    puts $sdc_log
}

# Endpoints on scan pins that are not stitched yet (before the chains are
# inserted) are left out, since those pins carry a constant then.
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set unconstrained 0
set unstitched 0
set section ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (\S+)} $line -> section]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$section eq "unconstrained" && [regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
        set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $inst_name]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin_name] getNet]}]
        set constant [expr {$net eq "NULL"}]
        if {!$constant} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    set constant 1
                }
            }
        }
        if {$constant} {
            incr unstitched
            continue
        }
    }
    incr unconstrained
    if {$unconstrained <= 20} {
        puts "      $section: $name"
    }
}
result [expr {$unconstrained == 0}] constrained "$unconstrained unconstrained endpoints, unclocked registers or loops ($unstitched unstitched scan pins left out)"

# Macros
# Each macro is placed, inside the core, on the manufacturing grid, apart
# from the others, and in the orientation and position that the floorplan
# intends.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] lx ly ux uy
    set orient [$inst getOrient]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "off the 5 nm grid"
    }
    switch -glob $design,$master {
        ddc_lane,RM_IHPSG13_2P_256x16* {
            set expected MX
            if {abs($ly - $core_ly) > 1e-6} { lappend problems "not on the south edge" }
        }
        ddc_lane,RM_IHPSG13_1P_64x64* {
            set expected R0
            if {abs($uy - $core_uy) > 1e-6 || abs($ux - $core_ux) > 1e-6} { lappend problems "not in the northeast corner" }
        }
        ddc_top,ddc_lane {
            set expected R0
            if {abs($lx - $core_lx) > 1e-6} { lappend problems "not in the west column" }
        }
        ddc_top,RM_IHPSG13_1P_1024x64* {
            if {![regexp {\[(\d+)\\?\]} $name -> bank]} {
                regexp {(\d+)[^0-9]*$} [regsub {u_macro$} $name ""] -> bank
            }
            set expected [expr {$bank % 2 ? "R0" : "MX"}]
        }
        ddc_top,RM_IHPSG13_1P_256x48* -
        ddc_top,RM_IHPSG13_1P_256x16* {
            set expected MX
            if {abs($ly - $core_ly) > 0.5} { lappend problems "not on the south edge" }
        }
        default {
            set expected ""
            lappend problems "no place in the floorplan"
        }
    }
    if {$expected ne "" && $orient ne $expected} {
        lappend problems "orientation $orient, not $expected"
    }
    foreach other $boxes {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            lappend problems "overlaps $other_name"
        }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
    result [expr {[llength $problems] == 0}] "macro $name" [expr {[llength $problems] ? [join $problems ", "] : "$master $orient at ($lx, $ly)"}]
}

# Keep-out
# The top's northeast corner holds no cell, pin or shape, and every routing
# layer is blocked over it.
if {$design eq "ddc_top"} {
    set keep_lx [expr {0.8 * $die_width}]
    set keep_ly [expr {0.75 * $die_height}]
    proc inside_keepout {box} {
        return [expr {[um [$box xMax]] > $::keep_lx && [um [$box yMax]] > $::keep_ly}]
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[inside_keepout [$inst getBBox]]} {
            incr intruders
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[inside_keepout $box]} {
                    incr intruders
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[inside_keepout $box]} {
                    incr intruders
                }
            }
        }
    }
    result [expr {$intruders == 0}] keepout "$intruders cells, pins or supply shapes in the northeast keep-out"

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[um [$box xMin]] <= $keep_lx && [um [$box yMin]] <= $keep_ly && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
            lappend open_layers [$layer getName]
        }
    }
    result [expr {[llength $open_layers] == 0}] keepout_layers \
        [expr {[llength $open_layers] ? "not blocked on $open_layers" : "blocked on every routing layer"}]
}

# Pins
# Each signal pin is on its intended edge and layer. Supply pins are the
# level's top straps.
if {$design eq "ddc_lane"} {
    set signal_layers {Metal2 Metal3 Metal4 Metal5}
    set supply_layer TopMetal1
} else {
    set signal_layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set supply_layer TopMetal2
}
set lane_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set problems {}
    set shapes 0
    set sum_y 0.0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set lx [um [$box xMin]]
            set ly [um [$box yMin]]
            set ux [um [$box xMax]]
            set uy [um [$box yMax]]
            set sum_y [expr {$sum_y + ($ly + $uy) / 2.0}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_layer} { lappend problems "supply pin on $layer" }
                continue
            }
            if {$layer ni $signal_layers} { lappend problems "on $layer" }
            set edge [expr {$lx <= 0 ? "west" : $ux >= $die_width ? "east" : $ly <= 0 ? "south" : $uy >= $die_height ? "north" : "inside"}]
            if {$design eq "ddc_lane"} {
                set wanted [expr {[regexp {^(tbus_|lane_clk$|lane_rst_n$)} $name] ? "west" : "east"}]
            } elseif {[regexp {^(?:tbus(\d)_|lane_clk(\d)$|lane_rst_n(\d)$)} $name -> a b c]} {
                set wanted west
                dict lappend lane_y "$a$b$c" [expr {($ly + $uy) / 2.0}]
            } elseif {[string match dfr_* $name]} {
                set wanted east
                if {$uy > 0.75 * $die_height} { lappend problems "above the keep-out's lower edge" }
            } else {
                set wanted south
            }
            if {$edge ne $wanted} { lappend problems "on the $edge edge, not $wanted" }
        }
    }
    if {$shapes == 0} {
        lappend problems "not placed"
    }
    if {[llength $problems]} {
        result 0 "pin $name" [join [lsort -unique $problems] ", "]
    }
}
result 1 pins "[llength [$block getBTerms]] pins checked for edge and layer"
if {$design eq "ddc_top"} {
    set order {}
    foreach lane {0 1 2 3} {
        set values [dict get $lane_y $lane]
        lappend order [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    result [expr {[lsort -real -decreasing $order] eq $order}] lane_order "mean pin heights of lanes 0 to 3: $order"
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both nets have a
# grid.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr loose
            if {$loose <= 10} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
            }
        }
    }
}
result [expr {$loose == 0}] supplies "$loose supply pins off VDD and VSS"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set grid [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}]
    result $grid "grid $name" [expr {$grid ? "special wiring present" : "no grid"}]
}

# Utilisation
# Cells and macros over the core. The partition's core is sized for 53%
# after routing, and the clock tree, repair and diodes still add about a
# fifth of the cell area after placement, so a placed partition sits
# below that. Global placement comes before repair, so its window is lower.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$design eq "ddc_lane"} {
    set low [expr {[string match *global_place* $database] ? 40.0 : 44.0}]
    set ok [expr {$utilisation >= $low && $utilisation <= 53.0}]
} else {
    set ok [expr {$utilisation <= 75.0}]
}
result $ok utilisation [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]

# Legality, once detailed placement has run
if {![string match *global_place* $database]} {
    set legal [expr {![catch {check_placement} message]}]
    result $legal placement [expr {$legal ? "check_placement clean" : $message}]
}

puts "check_floorplan $design: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
