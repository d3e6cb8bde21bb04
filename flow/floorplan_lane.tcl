# Lane partition floorplan: outline, SRAMs, pins and scan flops
source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design ddc_lane
source $platform/setRC.tcl

# Synthesis buffers
# ABC's buffers are removed here and repair_design buffers again after
# placement, where wire lengths are known.
remove_buffers

# Scan flops
# The kit's scan_replace crashes once a power grid exists, so the scan flops
# go in before it.
scan_replace

# Outline
# The height is fixed by the column of four partitions at the top. The
# width follows from the measured cell area, grown by what the clock tree,
# repair, hold buffers and diodes added up to the final layout, so that the
# routed partition's cells and SRAMs fill 53% of the core. The growth is
# route-6's (392,355 um2 after synthesis, 492,168 um2 final), with a little
# margin. The core never gets narrower than 800 um because the 64x64 is
# 784.48 um long.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set final_growth 1.27
set utilisation 0.53
set margin_x 10.08
set margin_y 11.34
set row_height 3.78
set site_width 0.48
set core_height [expr {190 * $row_height}]
set core_area [expr {($cell_area * $final_growth + $macro_area) / $utilisation}]
set core_width [expr {max(800.0, $core_area / $core_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The die-area goal caps the width. Cells beyond what 53% of that core holds
# raise the utilisation instead, and the floorplan says so.
set die_area_goal 1202000.0
set die_height [expr {$core_height + 2 * $margin_y}]
set widest_core [expr {floor(($die_area_goal / $die_height - 2 * $margin_x) / $site_width) * $site_width}]
if {$core_width > $widest_core} {
    puts [format "floorplan: %.0f um of core needed for 53%%, %.2f um allowed by the die-area goal, planned utilisation %.1f%%" \
        $core_width $widest_core [expr {100.0 * ($cell_area * $final_growth + $macro_area) / ($widest_core * $core_height)}]]
    set core_width $widest_core
}
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um" \
    $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Routing tracks
# Metal1 to Metal5 run on the cells' own grid (0.48 um sites, 0.42 um
# within a row), which the platform's offsets miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set ebuf {}
set assembly {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x16_c2_bm_bist { lappend ebuf $inst }
        RM_IHPSG13_1P_64x64_c2_bm_bist { lappend assembly $inst }
    }
}
if {[llength $ebuf] != 1 || [llength $assembly] != 1} {
    error "floorplan: expected one 2P 256x16 and one 1P 64x64, found [llength $ebuf] and [llength $assembly]"
}

# The elastic buffer is written in lane_clk from the west and read in
# core_clk from the east, so it sits in the middle of the south edge,
# mirrored so that its pins face up into the logic.
set ebuf_width [ord::dbu_to_microns [[$ebuf getMaster] getWidth]]
set ebuf_x [expr {round(($core_lx + $core_ux - $ebuf_width) / 2.0 / $site_width) * $site_width}]
place_macro -macro_name [$ebuf getName] -location [list $ebuf_x $core_ly] -orientation MX -exact

# The assembly SRAM runs west from the east edge along the north edge with
# its pins down, next to the core logic that reads and writes it.
set assembly_width [ord::dbu_to_microns [[$assembly getMaster] getWidth]]
set assembly_height [ord::dbu_to_microns [[$assembly getMaster] getHeight]]
set assembly_x [expr {$core_ux - $assembly_width}]
set assembly_y [expr {$core_uy - $assembly_height}]
place_macro -macro_name [$assembly getName] -location [list $assembly_x $assembly_y] -orientation R0 -exact

# Halos
# Rows are cut 10 um around each SRAM, which keeps cells off its edge and
# leaves room for the pin escapes. Row ends under 20 um are dropped, since
# a strap may not find room for its vias there.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20

# Pins
# The Telecom bus and its clock and reset enter on the west edge. Every
# core_clk port and the scan ports leave on the east edge, below the
# assembly SRAM.
set west_pins {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match tbus_* $name] || $name in {lane_clk lane_rst_n}} {
        lappend west_pins $name
    } else {
        lappend east_pins $name
    }
}
set east_top [expr {int($assembly_y - 20.0)}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:0-$east_top
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20

write_db $out/floorplan.odb
