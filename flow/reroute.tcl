# Reroute of the nets that the ECO's detailed route left with markers
#
# The ECO routes only the nets that it changed, and in route-9 it left 40
# markers on five of them: Metal4 and TopMetal1 shorts where a new
# repeater's net ran along the page table's east edge, over the SRAM's
# upright Metal4 supply pins (route-8 left 6 such markers). Each net named
# in the ECO's marker report, supply nets aside, loses its wires and is
# routed again, globally and in detail, with everything else held.
source [file dirname [info script]]/setup.tcl
set_thread_count 12

read_db $out/eco.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Nets named in the markers
set names {}
set report [open $out/eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $names} {
            lappend names $name
        }
    }
}
close $report

set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "reroute: net $name of the marker report is not in the database"
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "reroute: [$net getName]"
    incr rerouted
}
puts "reroute: $rerouted nets to route again"

if {$rerouted > 0} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $out/congestion_reroute.rpt
    detailed_route -output_drc $out/reroute_drc.rpt -verbose 1 -droute_end_iter 10
} else {
    close [open $out/reroute_drc.rpt w]
}
check_antennas -report_file $out/reroute_antennas.txt

set markers [regexp -all -line {^\s*violation type:} [read [open $out/reroute_drc.rpt]]]
puts "reroute: $markers DRC markers"

write_db $out/reroute.odb
