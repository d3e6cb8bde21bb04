# Filler cells, detailed routing and antenna repair
source [file dirname [info script]]/setup.tcl

# Detailed routing is most of a level's run time, so it takes eight
# threads in the partition and twelve at the top, counts as fixed as the
# other stages' four.
if {$::env(DESIGN) eq "ddc_lane"} {
    set_thread_count 8
} else {
    set_thread_count 12
}

read_db $out/global_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$design eq "ddc_lane"} {
    set top_layer Metal5
} else {
    set top_layer TopMetal1
}
set block [ord::get_db_block]

# Pool banks on the track grid
# A bank's data pins are 0.26 um squares on its lower edge, and the router
# finds no access to them unless a 0.42 um Metal3 track crosses them
# (DRT-0418). Route-3's top had the lower banks of two pairs off the grid,
# and its router stalled at about 3,300 violations. A bank whose pins no
# track crosses is moved by at most half a track, well inside its halo.
set track_pitch [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
    set pin [[$inst findITerm {A_DIN[0]}] getBBox]
    set low [$pin yMin]
    set high [$pin yMax]
    if {($high / $track_pitch) * $track_pitch >= $low} continue
    set center [expr {($low + $high) / 2}]
    set shift [expr {round(double($center) / $track_pitch) * $track_pitch - $center}]
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin $x [expr {$y + $shift}]
    $inst setPlacementStatus $status
    puts "detail_route: [$inst getName] moved by $shift dbu onto the track grid"
}

# Router effort
# Routing ends after six rounds at the top, where a few thousand markers
# that it cannot clear would otherwise cost two minutes a round up to its
# limit of 64. In route-19 the sixth round ended with 90 markers in 37
# minutes, and a worker of the seventh had not ended 14 minutes later; the
# ECO, reroute and clear stages take up what is left. The partition's
# router converges in four.
set route_options [list -output_drc $out/route_drc.rpt -verbose 1]
if {$design eq "ddc_top"} {
    lappend route_options -droute_end_iter 6
}

# Filler cells
# Decap cells are left out because they add Metal1 shapes that the router
# then has to avoid. Fillers placed before routing stay clean.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

# Routing
# The layers are those of global routing, and Metal1 serves pin access.
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
detailed_route {*}$route_options

# Antennas
# Diodes added here need room, so the fillers come out around the repair,
# and another routing pass. Two rounds are allowed in the partition. The
# top leaves its antennas to the ECO stage, which repairs them after its
# own routing pass, since each pass of the top's router takes an hour.
set antenna_rounds [expr {$design eq "ddc_lane" ? 2 : 0}]
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $out/route_antennas.txt] == 0} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $out/route_antennas.txt

# Violations left by the router
set markers 0
if {[file exists $out/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/route_drc.rpt]]]
}
puts "detail_route: $markers DRC markers"

write_db $out/route.odb
