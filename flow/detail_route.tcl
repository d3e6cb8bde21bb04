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
set route_options [list -output_drc $out/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Antennas
# Diodes added here need room, so the fillers come out around the repair,
# and another routing pass. Two rounds are allowed.
for {set round 0} {$round < 2} {incr round} {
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
