# Global routing, repair on routed parasitics and antenna repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_summary.tcl

read_db $out/cts.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Routing layers
# Partition signals stay on Metal2 to Metal5, with Metal1 for pin access
# only, so that TopMetal1 is left to the supply pins. The top also routes
# on TopMetal1 between its straps.
if {$design eq "ddc_lane"} {
    set top_layer Metal5
} else {
    set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Routing capacity
# Crowding Metal2 slows detailed routing most, so in the partition it
# keeps the largest reserve, and the upper layers give up little. The top
# is placed denser, and its overflow sits on Metal3 and Metal5 in the
# pool's pin channels, where the SRAM straps take much of Metal5. With 0.15
# on Metal5 and TopMetal1 it still had 582 overflows after 50 rounds, and
# with none there it routed clean; a later placement still overflowed by
# 513 (Metal5 358, Metal3 141, route-1), so Metal3 keeps only 0.15.
if {$design eq "ddc_lane"} {
    set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
} else {
    set adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
}
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the partition edges
# The partition's abstract has no antenna values, so a net that crosses
# its edge can break the rule in the GDS while check_antennas passes. Each
# partition input and each gate that a partition output drives gets a
# diode beside it before routing.
if {$design eq "ddc_top"} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ddc_lane"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set pins [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set pins {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend pins $load
                    }
                }
            } else {
                continue
            }
            foreach pin $pins {
                lassign [$pin getAvgXY] found x y
                if {!$found} {
                    lassign [[$pin getInst] getLocation] x y
                }
                set diode [odb::dbInst_create $block $diode_master edge_diode_$diodes]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                incr diodes
            }
        }
    }
    puts "global_route: $diodes diodes at the partition edges"
    global_connect
    detailed_placement -max_displacement {1000 500}
}

# Routing
pin_access
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
timing_summary $out/global_route_before_repair.txt

# Repair on routed parasitics
# Setup reads worse here than after the tree and better again once
# extracted, and its repair on routed parasitics takes longer than the
# routing, so setup is left as the tree step repaired it. Slew,
# capacitance and hold are repaired, hold with a small margin.
repair_design
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

# Delay cells from hold repair can break the SRAM input slew limit.
repair_design
global_route -start_incremental
detailed_placement -max_displacement {1000 500}
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Antennas
# At the top a diode can find no free site beside a full pin channel, and
# the repair stops in its own legalisation. The cells are then legalised
# with a wider search and their nets routed again.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
    puts "global_route: antenna repair stopped ($message)"
    global_route -start_incremental
    detailed_placement -max_displacement {1000 500}
    global_route -end_incremental -congestion_report_file $out/congestion_antennas.rpt
}
check_placement -verbose
global_connect
check_antennas -report_file $out/global_route_antennas.txt

# Reports
estimate_parasitics -global_routing
timing_summary $out/global_route_timing.txt
tee -file $out/global_route_latency.txt {report_clock_latency -include_internal_latency}
report_design_area

write_db $out/global_route.odb
