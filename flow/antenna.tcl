# Antenna diodes in free sites of the routed top
#
# repair_antennas legalises its diodes by moving the cells around them, and
# on a routed database the moved cells' wires stay where they were: in
# route-18's ECO one such round left the router 11,566 markers. Here each
# gate pin that breaks an antenna rule gets an sg13g2_antennanp in the
# nearest free sites of its own or a nearby row, where the fillers were,
# and no other cell moves. Only the nets that get a diode are routed again,
# globally and in detail. A gate in a region gets its diode inside that
# region. Other cells may stand in a region's box, as the legaliser left
# repair buffers in the bank pairs' boxes, and so may their diodes.
#
# Two causes left nets over the ratio after three rounds (route-21):
# - A gate with no free site within reach: fanout17972/A, a repair buffer
#   in the pool's register rows, where the gaps are one or two sites and a
#   diode takes three. Where no gap within reach is wide enough, the
#   nearest single-row cell whose gaps on either side add up to a diode's
#   width slides against one neighbour, which joins the two gaps, and its
#   nets are routed again with the diode's.
# - A long net whose diode moved the violation to another of its gates:
#   net14843 runs on Metal4 from the pool's pair 0 to pair 2, and each
#   round's diodes at the reported flops left the next flops over the
#   ratio. From the second round on, a net that is still over the ratio
#   gets a diode at every gate pin that has none within diode_near.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/unrouted.tcl

set_thread_count 12
set from $::env(ANTENNA_FROM)
read_db $out/$from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# rows searched above and below the gate's row, and the reach along a row
set row_reach 6
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set x_reach [expr {round(100.0 * $dbu)}]
set antenna_rounds 3
set diode_near [expr {round(10.0 * $dbu)}]

# Gate pins over an antenna ratio, from a check_antennas report
proc violating_pins {path} {
    set pins {}
    set net ""
    set pin ""
    set report [open $path]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                error "antenna: a violation in $path names no net or pin"
            }
            if {[list $net $pin] ni $pins} {
                lappend pins [list $net $pin]
            }
        }
    }
    close $report
    return $pins
}

proc find_by_name {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ {}} $name]]
    }
    if {$object eq "NULL"} {
        error "antenna: [string tolower $kind] $name is not in the database"
    }
    return $object
}

# Occupied sites: every placed cell, and the hard blockages
proc build_rows {} {
    global block rows
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
    }
    set rows [lsort -integer -index 0 $rows]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
    }
    set row_ys [lmap row $rows {lindex $row 0}]
    foreach box $blocked {
        lassign $box lx ly ux uy inst
        set index [row_at $ly]
        for {} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            if {[lindex $row 0] >= $uy} break
            if {[lindex $row 1] <= $ly} continue
            # A cell that spans one row only may slide (room_x below).
            set single [expr {$inst ne "" && [$inst getPlacementStatus] eq "PLACED" && $uy - $ly == [lindex $row 1] - [lindex $row 0]}]
            lset rows $index 6 [concat [lindex $row 6] [list [list $lx $ux [expr {$single ? $inst : ""}]]]]
        }
    }
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lset rows $index 6 [lsort -integer -index 0 [lindex $rows $index 6]]
    }
}

# Index of the first row whose top edge lies above y
proc row_at {y} {
    global rows
    set low 0
    set high [llength $rows]
    while {$low < $high} {
        set mid [expr {($low + $high) / 2}]
        if {[lindex $rows $mid 1] <= $y} {
            set low [expr {$mid + 1}]
        } else {
            set high $mid
        }
    }
    return $low
}

# Free x nearest to x0 for a width in one row, inside box, or "" if none
proc free_x {index x0 width box} {
    global rows x_reach
    lassign [lindex $rows $index] ry0 ry1 rx0 rx1 site orient used
    lassign $box bx0 by0 bx1 by1
    if {$ry0 < $by0 || $ry1 > $by1} {
        return ""
    }
    set lo [expr {max($rx0, $bx0, $x0 - $x_reach)}]
    set hi [expr {min($rx1, $bx1, $x0 + $x_reach)}]
    set best ""
    set gap_start $rx0
    foreach interval [concat $used [list [list $rx1 $rx1]]] {
        lassign $interval ux0 ux1
        # the gap [gap_start, ux0) on the site grid
        set g0 [expr {max($gap_start, $lo)}]
        set g1 [expr {min($ux0, $hi)}]
        set g0 [expr {$rx0 + (($g0 - $rx0 + $site - 1) / $site) * $site}]
        if {$g1 - $g0 >= $width} {
            set x [expr {$rx0 + (($x0 - $rx0) / $site) * $site}]
            set x [expr {max($g0, min($x, $g1 - $width))}]
            set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
            if {$x < $g0} {
                set x [expr {$x + $site}]
            }
            if {$x + $width <= $g1 && ($best eq "" || abs($x - $x0) < abs($best - $x0))} {
                set best $x
            }
        }
        set gap_start [expr {max($gap_start, $ux1)}]
    }
    return $best
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Room in one row by sliding one cell: {diode_x inst inst_x} nearest to
# x0 inside box, or "" if none. The cell is in the gate's region or in
# none, as the gate, and no clock net reaches it. The cell's gaps to its neighbours (or the
# row's ends) must add up to the width, and it slides against one of them.
proc room_x {index x0 width box region} {
    global rows x_reach
    lassign [lindex $rows $index] ry0 ry1 rx0 rx1 site orient used
    lassign $box bx0 by0 bx1 by1
    if {$ry0 < $by0 || $ry1 > $by1} {
        return ""
    }
    set best ""
    set count [llength $used]
    for {set at 0} {$at < $count} {incr at} {
        lassign [lindex $used $at] cx0 cx1 inst
        if {$inst eq "" || abs($cx0 - $x0) > $x_reach || [$inst getRegion] ne $region || [on_clock $inst]} continue
        set left [expr {$at == 0 ? $rx0 : [lindex $used [expr {$at - 1}] 1]}]
        set right [expr {$at == $count - 1 ? $rx1 : [lindex $used [expr {$at + 1}] 0]}]
        set left [expr {max($left, $bx0)}]
        set right [expr {min($right, $bx1)}]
        # an overlapping neighbour or a gap off the site grid is left alone
        if {$left > $cx0 || $right < $cx1 || ($left - $rx0) % $site || ($right - $rx0) % $site} continue
        if {($right - $left) - ($cx1 - $cx0) < $width} continue
        # the cell against its left neighbour, the gap on its right; or the reverse
        foreach {cell_x gap0 gap1} [list $left [expr {$left + $cx1 - $cx0}] $right \
                                         [expr {$right - ($cx1 - $cx0)}] $left [expr {$right - ($cx1 - $cx0)}]] {
            set x [expr {$rx0 + (($x0 - $rx0) / $site) * $site}]
            set x [expr {max($gap0, min($x, $gap1 - $width))}]
            if {$best eq "" || abs($x - $x0) < abs([lindex $best 0] - $x0)} {
                set best [list $x $inst $cell_x]
            }
        }
    }
    return $best
}

# Gate pins of a net that have no diode of the net within diode_near
proc bare_gates {net} {
    global diode_master diode_near
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $diode_master} {
            lappend diodes [$inst getLocation]
        } elseif {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"} {
            lappend gates $iterm
        }
    }
    set bare {}
    foreach iterm $gates {
        lassign [[$iterm getInst] getLocation] gx gy
        set near 0
        foreach location $diodes {
            lassign $location dx dy
            if {abs($dx - $gx) + abs($dy - $gy) <= $diode_near} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend bare $iterm
        }
    }
    return $bare
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc region_box {region} {
    set box [lindex [$region getBoundaries] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set diodes 0
set unplaced 0
set slid 0
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set report $out/antenna_round$round.txt
    if {[check_antennas -report_file $report] == 0} break
    set pins [violating_pins $report]
    if {[llength $pins] == 0} {
        error "antenna: check_antennas found violations that $report does not show"
    }
    remove_fillers
    build_rows
    global_route -start_incremental
    set nets {}
    # The reported pins, and from the second round every bare gate of their nets
    set targets {}
    foreach item $pins {
        lassign $item net_name pin_name
        set net [find_by_name Net $net_name]
        set split [string last / $pin_name]
        set inst [find_by_name Inst [string range $pin_name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL"} {
            error "antenna: pin $pin_name is not in the database"
        }
        if {[list $net $iterm] ni $targets} {
            lappend targets [list $net $iterm]
        }
        if {$round > 1} {
            foreach gate [bare_gates $net] {
                if {[list $net $gate] ni $targets} {
                    lappend targets [list $net $gate]
                }
            }
        }
    }
    foreach item $targets {
        lassign $item net iterm
        set pin_name [iterm_name $iterm]
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] px py
        }
        set region [[$iterm getInst] getRegion]
        set box [expr {$region eq "NULL" ? $die_box : [region_box $region]}]

        # nearest free sites in the rows within reach, by distance
        set found ""
        set best 0
        set reach_y [expr {$row_reach * $row_height}]
        for {set index [row_at [expr {$py - $reach_y}]]} {$index < [llength $rows]} {incr index} {
            set row_y [lindex $rows $index 0]
            if {$row_y > $py + $reach_y} break
            set x [free_x $index $px $diode_width $box]
            if {$x eq ""} continue
            set distance [expr {abs($x - $px) + abs($row_y - $py)}]
            if {$found eq "" || $distance < $best} {
                set found [list $index $x]
                set best $distance
            }
        }
        if {$found eq ""} {
            # No gap: the nearest cell that can slide to make one
            set slide ""
            for {set index [row_at [expr {$py - $reach_y}]]} {$index < [llength $rows]} {incr index} {
                set row_y [lindex $rows $index 0]
                if {$row_y > $py + $reach_y} break
                set room [room_x $index $px $diode_width $box $region]
                if {$room eq ""} continue
                set distance [expr {abs([lindex $room 0] - $px) + abs($row_y - $py)}]
                if {$slide eq "" || $distance < $best} {
                    set slide [list $index {*}$room]
                    set best $distance
                }
            }
            if {$slide eq ""} {
                puts "antenna: no free site near $pin_name, and no cell to slide"
                incr unplaced
                continue
            }
            lassign $slide index x cell cell_x
            lassign [$cell getLocation] old_x cell_y
            $cell setLocation $cell_x $cell_y
            set cell_box [$cell getBBox]
            set used {}
            foreach interval [lindex $rows $index 6] {
                if {[lindex $interval 2] eq $cell} {
                    set interval [list [$cell_box xMin] [$cell_box xMax] $cell]
                }
                lappend used $interval
            }
            lset rows $index 6 [lsort -integer -index 0 $used]
            foreach cell_pin [$cell getITerms] {
                set cell_net [$cell_pin getNet]
                if {$cell_net ne "NULL" && ![$cell_net isSpecial] && $cell_net ni $nets} {
                    lappend nets $cell_net
                }
            }
            incr slid
            puts [format "antenna: no free site near %s, %s slid by %.2f um" $pin_name [$cell getName] \
                [expr {($cell_x - $old_x) / double($dbu)}]]
            set found [list $index $x]
        }
        lassign $found index x
        # named after the database it starts from, since a database that
        # has been through this stage already holds its first names
        set name "antenna_${from}_${round}_$diodes"
        set diode [odb::dbInst_create $block $diode_master $name]
        if {$diode eq "NULL"} {
            error "antenna: diode $name could not be made"
        }
        $diode setOrient [lindex $rows $index 5]
        $diode setLocation $x [lindex $rows $index 0]
        $diode setPlacementStatus PLACED
        if {$region ne "NULL"} {
            $region addInst $diode
        }
        [$diode findITerm A] connect $net
        lset rows $index 6 [lsort -integer -index 0 [concat [lindex $rows $index 6] [list [list $x [expr {$x + $diode_width}]]]]]
        if {$net ni $nets} {
            lappend nets $net
        }
        incr diodes
    }
    global_connect
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "antenna: round $round, [llength $pins] pins over the ratio, $diodes diodes so far, [llength $nets] nets to route again"
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out/congestion_antenna.rpt
    detailed_route -output_drc $out/antenna_drc.rpt -verbose 1 -droute_end_iter 10
    filler_placement $fillers
    global_connect
}
if {![file exists $out/antenna_drc.rpt]} {
    close [open $out/antenna_drc.rpt w]
}
set left [check_antennas -report_file $out/antenna_antennas.txt]
set markers [regexp -all -line {^\s*violation type:} [read [open $out/antenna_drc.rpt]]]
puts "antenna: $diodes diodes, $slid cells slid to make room, $unplaced pins with no room, $left nets over the ratio, $markers DRC markers"

check_unrouted antenna
write_db $out/antenna.odb
