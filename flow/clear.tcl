# Marker nets and their neighbours routed again
#
# The reroute stage routes each net named in the ECO's markers again with
# everything else held, and a net boxed in by its neighbours keeps its
# markers: in route-16 net22001 ended on Metal4 across bank 6, shorted to
# the SRAM's VSS pin, though its global route ran on TopMetal1. Here every
# net whose global route passes within clear_reach of a marker loses its
# wires too, and all are routed again together, in up to clear_rounds
# rounds while markers remain.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/unrouted.tcl

set_thread_count 12
# The stage after the antenna diodes takes their database and markers
# (CLEAR_FROM antenna, CLEAR_TO tidy).
set clear_from reroute
set clear_to clear
if {[info exists ::env(CLEAR_FROM)]} {
    set clear_from $::env(CLEAR_FROM)
    set clear_to $::env(CLEAR_TO)
}
read_db $out/$clear_from.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set clear_reach 10.0
set clear_rounds 2
set reach_dbu [expr {round($clear_reach * $dbu)}]

# Markers of a router report: the nets named, and the boxes grown by the reach
proc read_markers {path} {
    global block dbu reach_dbu
    set nets {}
    set boxes {}
    set report [open $path]
    foreach line [split [read $report] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    error "clear: net $name of $path is not in the database"
                }
                if {![$net isSpecial] && $net ni $nets} {
                    lappend nets $net
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line all x1 y1 x2 y2]} {
            lappend boxes [list [expr {round($x1 * $dbu) - $reach_dbu}] [expr {round($y1 * $dbu) - $reach_dbu}] \
                [expr {round($x2 * $dbu) + $reach_dbu}] [expr {round($y2 * $dbu) + $reach_dbu}]]
        }
    }
    close $report
    return [list $nets $boxes]
}

set report $out/${clear_from}_drc.rpt
for {set round 1} {$round <= $clear_rounds} {incr round} {
    lassign [read_markers $report] marked boxes
    if {[llength $marked] == 0 && [llength $boxes] > 0} {
        error "clear: $report has markers on supply nets only"
    }
    if {[llength $marked] == 0} break

    # Neighbours by their global route
    set cleared $marked
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $net in $cleared} continue
        foreach guide [$net getGuides] {
            set guide_box [$guide getBox]
            set near 0
            foreach box $boxes {
                lassign $box lx ly ux uy
                if {[$guide_box xMax] >= $lx && [$guide_box xMin] <= $ux && [$guide_box yMax] >= $ly && [$guide_box yMin] <= $uy} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend cleared $net
                break
            }
        }
    }
    foreach net $cleared {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "clear: round $round, [llength $marked] marked nets and [expr {[llength $cleared] - [llength $marked]}] neighbours to route again"

    global_route -start_incremental
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_$clear_to.rpt
    set report $out/${clear_to}_drc.rpt
    set route_options [list -output_drc $report -verbose 1 -droute_end_iter 20]
    detailed_route {*}$route_options

    # On route-16's reroute database one round of diodes left one net over
    # the ratio, so the repair runs up to three times. After the antenna
    # stage the diodes are placed without moving other cells, so there is
    # no such repair.
    set repairs [expr {$clear_from eq "antenna" ? 0 : 3}]
    for {set repair 0} {$repair < $repairs && [check_antennas -report_file $out/${clear_to}_antennas.txt] > 0} {incr repair} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        global_connect
        detailed_route {*}$route_options
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
    }
}
check_antennas -report_file $out/${clear_to}_antennas.txt
if {$report ne "$out/${clear_to}_drc.rpt"} {
    file copy -force $report $out/${clear_to}_drc.rpt
}

set markers [regexp -all -line {^\s*violation type:} [read [open $out/${clear_to}_drc.rpt]]]
puts "clear: $markers DRC markers"

check_unrouted $clear_to
write_db $out/$clear_to.odb
