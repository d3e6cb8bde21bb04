# Global routing, repair on routed parasitics and antenna repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair_design.tcl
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
# 513 (Metal5 358, Metal3 141, route-1), so Metal3 kept only 0.15. In
# route-7 the middle pool pair's pin channel, which also carries the
# deframer link, was still a few tracks short at its west mouth (122
# overflows after 50 rounds), and with Metal3 at 0.0 it routed clean.
if {$design eq "ddc_lane"} {
    set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
} else {
    set adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
}
dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TopMetal1 tracks
# The technology LEF gives TopMetal1 a pitch of 2.28 um, but its minimum
# width and spacing are 1.64 um each, so neighbouring tracks cannot both
# carry a wire, while global routing counts every track. In route-4, once
# Metal4 and Metal5 were closed over the banks, 1,934 of the 2,067 markers
# left after detailed routing were TopMetal1 wires too close to each other
# over bank 6. The top's TopMetal1 tracks are laid again at 3.28 um, the
# layer's legal pitch, before anything is routed.
if {$design eq "ddc_top"} {
    set tech [ord::get_db_tech]
    odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer TopMetal1]]
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
}

# Over the pool banks
# A bank's LEF has no obstruction on Metal4 and Metal5, only its upright
# Metal4 supply pins, which the Metal5 straps join, so global routing
# counts the tracks between them as free. In route-4 the router sent the
# north pair's nets straight across bank 6 on Metal4 and Metal5 into their
# pin channel, and 3,013 of the 3,155 markers left after detailed routing
# lay over that bank (1,956 on Metal4, 626 on Metal5, 291 on TopMetal1).
# Metal4 and Metal5 are now blocked over every bank, 1 um inside its edge
# so that the pins on its edge keep their access, and nets reach the pin
# channels from their open ends. TopMetal1 is closed over the SRAMs too,
# from the fence stage on (flow/fence_top.tcl), so no net crosses one. The page
# manager SRAMs are blocked alike: in route-7, 163 of the 192 markers left
# after detailed routing were Metal4 and Metal5 shorts over the descriptor.
if {$design eq "ddc_top"} {
    set inset [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set blocked 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach layer {Metal4 Metal5} {
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
        }
        incr blocked
    }
    puts "global_route: Metal4 and Metal5 blocked over $blocked SRAMs"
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

# sg13g2_buf_1 stays out of this repair as out of placement's (see the
# electrical repair in flow/place.tcl): rerouted, its repeaters on the top's
# long nets drove up to 1,128 fF and missed by 9.18 ns (route-4).
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Repair on routed parasitics
# In the partition setup reads worse here than after the tree and better
# again once extracted, and its repair on routed parasitics takes longer
# than the routing, so the partition's setup is left as the tree step
# repaired it. The top reads worse once extracted than here (route-6:
# -0.99 ns here, -3.45 ns extracted), and its ECO cannot take a large
# repair: in route-7 it left 6,015 nets to route again, and their
# incremental global route did not end. So the top's setup is repaired
# here, where the repair's wires are routed with everything else. Slew,
# capacitance and hold are repaired at both levels, hold with a small
# margin.
# The top's slew and capacitance are repaired with margins of 30%: its
# long nets read 12% more capacitance at the slow corner once extracted,
# and route more roundabout than here. In route-8, 11 slew and 3
# capacitance misses here became 179 and 84 once extracted, and 25 and
# 23 were left at sign-off, among them an sg13g2_a21oi_1 driving 204 fF
# at 2.6 ns of slew at the end of the worst setup path (-0.43 ns).
if {$design eq "ddc_top"} {
    set design_margins {-slew_margin 30 -cap_margin 30}
} else {
    set design_margins {}
}
repair_design_free_scan_mode {*}$design_margins
if {$design eq "ddc_top"} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
    remove_rebuffer_chains
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

# Delay cells from hold repair can break the SRAM input slew limit.
repair_design_free_scan_mode {*}$design_margins
global_route -start_incremental
detailed_placement -max_displacement {1000 500}
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Antennas
# At the top a diode can find no free site beside a full pin channel, and
# the repair stops in its own legalisation. The cells are then legalised
# with a wider search and their nets routed again.
# The top takes diodes only. In route-18 this repair mended 354 of its 377
# nets with jumpers in the guides, and 151 nets were over the ratio after
# detailed routing.
set antenna_options {}
if {$design eq "ddc_top"} {
    set antenna_options -diode_only
}
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 {*}$antenna_options} message]} {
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
