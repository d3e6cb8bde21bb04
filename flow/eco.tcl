# Timing ECO on the routed level, from its extracted parasitics
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/repair_design.tcl
source [file dirname [info script]]/unrouted.tcl

# The incremental detailed route takes as many threads as detail_route.tcl.
if {$::env(DESIGN) eq "ddc_lane"} {
    set_thread_count 8
} else {
    set_thread_count 12
}

# The ECO takes the routed database. The top's last pass (ECO_PASS last)
# only sizes cells, on the database after the antenna diodes, and writes
# eco_last.odb. Its setup margin is 0.10 ns: in route-20 a sizing pass's
# estimate read +0.064 ns at 0.05 ns of margin and the routed result
# after the diodes -0.06 ns.
set eco_from route
set eco_to eco
set sizing_only 0
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) eq "last"} {
    set eco_from tidy
    set eco_to eco_last
    set sizing_only 1
}
read_db $out/$eco_from.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$design eq "ddc_lane"} {
    set top_layer Metal5
} else {
    set top_layer TopMetal1
}
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer

# Parasitics
# eco_extract.tcl has extracted the routed database in a session of its
# own, since extraction drops the router's patches from the database that
# is routed again here.
# A net that the repair makes or splits has no extracted wires, and with
# no estimate behind the extraction the resizer times it with none (EST-0027):
# in route-19's top the ECO's new fanout buffers were sg13g2_buf_2 on nets
# of 150 to 785 fF, the ECO read +0.016 ns and the routed result -0.776 ns
# at admit_need[9], with 12 capacitance misses on those buffers. The top
# therefore estimates every net from placement first and reads the
# extraction over it, so that only changed nets take the estimate. On the
# 18 nets of route-19's worst path the extracted wire capacitance was a
# median 1.27 times the estimate, so the estimate's wire R and C are scaled
# by 1.25. The fillers come out before the estimate, since removing them
# after it leaves the estimator inconsistent (EST-0104). The partition
# keeps the ECO with which it was signed off.
set estimated [expr {$design eq "ddc_top"}]
if {$estimated} {
    remove_fillers
    set_wire_rc -signal -resistance [expr {2.07259e-3 * 1.25}] -capacitance [expr {1.73072e-4 * 1.25}]
    estimate_parasitics -placement
}
foreach corner $corners {
    read_spef -corner $corner $out/$eco_to/$corner.spef
}
timing_summary $out/${eco_to}_before.txt

# sg13g2_buf_1 stays out of this repair as out of placement's (see the
# electrical repair in flow/place.tcl): rerouted, its repeaters on the top's
# long nets drove up to 1,128 fF and missed by 9.18 ns (route-4).
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Connections before the repair
# The router keeps a net's wires unless they are destroyed, so every net
# whose pins change or move is found by comparing these lists afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}

# Repair
# Slew and capacitance first (route-2 left four SRAM data pins at 0.665 ns
# against their 0.595 ns limit), with a capacitance margin, because a
# repeater that the repair places 200 um from an SRAM's output left that
# pin at 79 fF against 64 fF once routed (route-7's partition). Then setup with the extracted wires and a
# margin of 0.02 ns (route-2 ended 5 ps short at one endpoint in sign-off),
# then hold with a small margin. Every failing endpoint is taken. The top
# keeps to ten passes an endpoint, and route-5's top, which took only the
# worst tenth, left 158 endpoints failing.
# Fillers come out so that new and resized cells find room.
# Route-19's top took its global route margins (30%) here: the repair
# inserted 346 buffers, 3,710 nets were left to route again, and their
# incremental global route had not ended after 21 minutes. Both levels
# repair at 10% and 20%, which in route-18 left 1,337 nets to route.
# The last pass only sizes cells for setup: every net then keeps its
# extracted wires or, once its driver is resized, the estimate.
# The top repairs with no incremental global route open: with one open,
# the estimate of a changed net asked the router for a route that it did
# not have yet (GRT-0703). Pin swaps stay out of the top's repair, since
# one without the router's nets crashed OpenROAD in
# GlobalRouter::addDirtyNet.
# The last pass opens and closes an incremental global route first: in
# route-20 its first cell sized up without one crashed OpenROAD in
# GlobalRouter::addDirtyNet, called from swapMaster.
if {$estimated} {
    set setup_options {-skip_pin_swap}
    if {$sizing_only} {
        global_route -start_incremental
        global_route -end_incremental
    }
} else {
    remove_fillers
    global_route -start_incremental
    set setup_options {}
}
if {$sizing_only} {
    repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_passes 10 -sequence "sizeup"
} else {
    repair_design_free_scan_mode -slew_margin 10 -cap_margin 20
    if {$design eq "ddc_lane"} {
        repair_timing -setup -setup_margin 0.02 -repair_tns 100
    } else {
        repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10 {*}$setup_options
    }
    remove_rebuffer_chains
}
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
detailed_placement -max_displacement {1000 500}
check_placement -verbose
timing_summary $out/${eco_to}_after.txt

# Nets to route again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"

# Routing
# Only the nets found above are routed again in detail. The partition's
# incremental global route takes them up. The top routes globally anew:
# an incremental route opened after its repair gave the nets that the
# repair had made no guide, and the detailed router left all of them
# unrouted (400 open nets in route-20's first sign-off run). The top's
# layer adjustments are those of flow/global_route.tcl.
if {$estimated} {
    dict for {layer adjustment} {Metal2 0.3 Metal3 0.0 Metal4 0.1 Metal5 0.0 TopMetal1 0.0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $out/congestion_$eco_to.rpt -congestion_iterations 50
} else {
    global_route -end_incremental -congestion_report_file $out/congestion_$eco_to.rpt
}
# The top's router stops after its fourth round: in route-19 a worker of
# the fifth had not ended ten minutes after the others, with 45 markers
# left, and the reroute and clear stages take up what remains.
set route_options [list -output_drc $out/${eco_to}_drc.rpt -verbose 1]
if {$design eq "ddc_top"} {
    lappend route_options -droute_end_iter 4
}
detailed_route {*}$route_options

# Antennas
# Rerouted nets can break the antenna rule again (route-2 left one net at
# a ratio of 335 against 200). Diodes go in while the fillers are out, with
# another incremental pass each round, as in detail_route.tcl. Both levels
# take two rounds of one iteration each: the repair warns that more than
# one iteration is wrong when the wires come from detailed routing
# (GRT-0121), and route-8's top, with one round of three, went from 183
# nets over the ratio to 36 once the diodes' nets were routed again.
# The top takes no round. In route-18 its 168 nets over the ratio got 322
# diodes, the router then met 11,566 markers, and one of its workers had
# not ended after 50 minutes, while a jumper round changed nothing. Those
# nets stay over the ratio (eco_antennas.txt).
set antenna_rounds 2
set antenna_iterations 1
set antenna_options {}
if {$design eq "ddc_top"} {
    set antenna_rounds 0
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $out/${eco_to}_antennas.txt] == 0} break
    repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 10 {*}$antenna_options
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $out/${eco_to}_antennas.txt

# Fillers
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# Every signal net with two or more pins has wires.
check_unrouted $eco_to

set markers 0
if {[file exists $out/${eco_to}_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/${eco_to}_drc.rpt]]]
}
puts "eco: $markers DRC markers"

write_db $out/$eco_to.odb
