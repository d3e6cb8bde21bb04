# Top floorplan: partitions, pool and page manager SRAMs, keep-out and pins
source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design ddc_top
source $platform/setRC.tcl

# Synthesis buffers and scan flops, as in the partition
remove_buffers
scan_replace

# Objects by master
set block [ord::get_db_block]
set lanes {}
set banks {}
set descriptor {}
set page_table {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        ddc_lane { lappend lanes $inst }
        RM_IHPSG13_1P_1024x64_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend descriptor $inst }
        RM_IHPSG13_1P_256x16_c2_bm_bist { lappend page_table $inst }
        default {
            set width [ord::dbu_to_microns [$master getWidth]]
            set height [ord::dbu_to_microns [$master getHeight]]
            set cell_area [expr {$cell_area + $width * $height}]
        }
    }
}
if {[llength $lanes] != 4 || [llength $banks] != 8 || [llength $descriptor] != 1 || [llength $page_table] != 1} {
    error "floorplan: expected 4 partitions, 8 banks, 1 descriptor and 1 page table SRAM"
}

# Partitions and banks are numbered as in the RTL's instance names.
proc by_index {insts} {
    set keyed {}
    foreach inst $insts {
        set name [$inst getName]
        if {![regexp {\[(\d+)\\?\]} $name -> index]} {
            regexp {(\d+)[^0-9]*$} [regsub {u_macro$} $name ""] -> index
        }
        lappend keyed [list $index $inst]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}
set lanes [by_index $lanes]
set banks [by_index $banks]
set descriptor [lindex $descriptor 0]
set page_table [lindex $page_table 0]

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $descriptor] descriptor_width descriptor_height
lassign [size_of $page_table] page_table_width page_table_height

# Outline
# The partitions stack in the west column with 40 um channels, which sets
# the height. Each pool pair is two banks facing an 80 um pin channel,
# which carries both banks' data west on Metal3 and Metal5 (with 60 um, the
# channels overflowed by 513 in global routing, route-1). The
# strip between the partitions and the pool column is sized from the
# measured cell area at 55% density and the two page manager SRAMs that it
# also holds, below the north pair of banks, and is never under 576 um.
set margin_x 10.08
set margin_y 11.34
set channel 40.32
set pin_channel 80.0
set halo 10.0
set pair_height [expr {2 * $bank_height + $pin_channel}]
set die_height [expr {2 * $margin_y + 4 * $lane_height + 3 * $channel}]
set strip_height [expr {$die_height - 2 * $margin_y - $pair_height - 2 * $halo}]
# The strip's width is sized as for a 60 um channel between the page
# manager SRAMs, although the channel is now 100 um (below): with the strip
# sized for the wider stack the die grew by 10.56 um, and global routing
# overflowed by 413 in the pool's pin channels, which had moved with it
# (route-10 experiment).
set manager_channel 100.0
set sizing_channel 60.0
set manager_width [expr {max($descriptor_width, $page_table_width) + 2 * $halo}]
set manager_height [expr {$descriptor_height + $page_table_height + $manager_channel + 2 * $halo}]
set sizing_height [expr {$descriptor_height + $page_table_height + $sizing_channel + 2 * $halo}]
set strip_area [expr {$cell_area * 1.15 / 0.55 + $manager_width * $sizing_height}]
set strip_width [expr {max(576.0, $strip_area / $strip_height)}]
set die_width [expr {2 * $margin_x + $lane_width + $channel + $strip_width + $bank_width + $halo}]
set die_width [expr {ceil($die_width / 0.48) * 0.48}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
puts [format "floorplan: cells %.0f um2, strip %.1f um, die %.2f x %.2f um" $cell_area $strip_width $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Keep-out
# The northeast corner, a fifth of the width by a quarter of the height,
# belongs to the chip's process monitor. It is blocked with its halo on
# every layer before the grid is built, so no cell, strap or wire enters it.
# The box's corner is taken down onto the site grid (0.48 x 0.42 um), so
# that the keep-out only grows: at 0.8 of route-8's die width less the halo
# it lay at x = 2893.808 um, off the 5 nm drawing grid, and the TopMetal2
# straps that stop short of it ended off the grid too.
set keepout_lx [expr {0.8 * $die_width}]
set keepout_ly [expr {0.75 * $die_height}]
set dbu [$block getDbUnitsPerMicron]
set box [list [expr {int(floor(($keepout_lx - $halo) / 0.48)) * round(0.48 * $dbu)}] \
    [expr {int(floor(($keepout_ly - $halo) / 0.42)) * round(0.42 * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$box
    }
}

# Partitions
# Lane 0 is at the north. Each partition is placed on the routing grid so
# that its pins meet the top's tracks.
set lane_x $core_lx
foreach inst $lanes index {0 1 2 3} {
    set lane_y [expr {$core_ly + (3 - $index) * ($lane_height + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $lane_x $lane_y] -orientation R0 -exact
}

# Pool column
# Banks 0 to 5 stand on the east edge from the south in three pairs. The
# lower bank of each pair is mirrored, so both face the pair's pin channel,
# which holds their input and read capture registers. The middle pair's
# channel, which also carries the deframer link, is 8 um wider: with the
# page manager's channel at 100 um, global routing ended with 5 overflows
# (Metal5 4, Metal3 1) at its west mouth (route-10 experiment). The column
# then ends 1.4 um below the keep-out's halo.
set bank_x [expr {$core_ux - $bank_width}]
set pair_y $core_ly
set channel_middle {}
set pair_channels [list $pin_channel [expr {$pin_channel + 8.0}] $pin_channel]
foreach {lower upper} [lrange $banks 0 5] pair_channel $pair_channels {
    place_macro -macro_name [$lower getName] -location [list $bank_x $pair_y] -orientation MX -exact
    # Both banks' origins sit on the 0.42 um track grid, where their pins
    # meet the tracks, or the router finds no access to them (DRT-0418).
    set upper_y [expr {round(($pair_y + $bank_height + $pair_channel) / 0.42) * 0.42}]
    place_macro -macro_name [$upper getName] -location [list $bank_x $upper_y] -orientation R0 -exact
    lappend channel_middle [expr {$pair_y + $bank_height + $pair_channel / 2.0}]
    set pair_y [expr {ceil(($upper_y + $bank_height + 2 * $halo) / 0.42) * 0.42}]
}
if {$pair_y - 2 * $halo > $keepout_ly - $halo} {
    error "floorplan: the pool column reaches the keep-out"
}

# Banks 6 and 7 pair on the north edge above the strip. The pair stands a
# corridor's width west of the pool column, so that its pin channel opens
# at both ends and its nets reach the pool column and the strip without
# crossing a bank. Flush with the keep-out (route-6), the channel was open
# only to the west, and the router took about 300 nets across bank 6.
set corridor 120.0
set north_x [expr {floor(($bank_x - $corridor - $bank_width) / 0.48) * 0.48}]
set north_lower_y [expr {$core_uy - $pair_height}]
place_macro -macro_name [[lindex $banks 6] getName] -location [list $north_x $north_lower_y] -orientation MX -exact
place_macro -macro_name [[lindex $banks 7] getName] \
    -location [list $north_x [expr {$core_uy - $bank_height}]] -orientation R0 -exact
if {$north_x + $bank_width > $keepout_lx - $halo} {
    error "floorplan: banks 6 and 7 reach the keep-out"
}
if {$north_x < $core_lx + $lane_width + $channel} {
    error "floorplan: banks 6 and 7 reach the partition column"
}

# Page manager SRAMs
# Each partition's ports leave its east edge in one band, so the strip's
# west side has a gap between the bands of two partitions where no
# partition bus runs east. The descriptor and the page table stand one
# above the other at the strip's west edge, in the gap nearest the die's
# middle, with their pins facing each other across a 100 um channel that
# opens east into the strip. The descriptor below is mirrored, the page
# table above is not. With a 60 um channel (route-10), its rows were 68%
# full after placement, 90% after the clock tree and 99% after the repairs
# at global routing, and legalisation moved 608 cells by more than 40 um,
# many of them across the descriptor, whose nets then went round it. Turned R90 at the strip's west edge (route-6), they
# stood in front of two partitions' buses, which crossed them on Metal5 and
# shorted. Side by side across three quarters of the strip (route-7), they
# split the LCAS control, whose group-select wires crossed them and missed
# by several nanoseconds.
set port_bands {}
foreach inst $lanes {
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        if {[$pin_box xMax] < [[$inst getBBox] xMax]} continue
        set y [ord::dbu_to_microns [$pin_box yMin]]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
    }
    lappend port_bands [list $low $high]
}
set die_middle [expr {($core_ly + $core_uy) / 2.0}]
set gap {}
foreach upper [lrange $port_bands 0 end-1] lower [lrange $port_bands 1 end] {
    set gap_low [lindex $lower 1]
    set gap_high [lindex $upper 0]
    set gap_middle [expr {($gap_low + $gap_high) / 2.0}]
    if {$gap eq "" || abs($gap_middle - $die_middle) < abs([lindex $gap 2] - $die_middle)} {
        set gap [list $gap_low $gap_high $gap_middle]
    }
}
lassign $gap gap_low gap_high gap_middle
if {$gap_high - $gap_low < $manager_height} {
    error "floorplan: the page manager SRAMs do not fit between the partition buses"
}
set strip_x [expr {round(($core_lx + $lane_width + $channel + $halo) / 0.48) * 0.48}]
# The pins lie on the edge that faces the channel, 0.26 um high. Each
# origin is set off the 0.42 um track grid so that a horizontal track runs
# through the middle of every pin, or the router finds no pin on its grid
# (DRT-0418): mirrored, the pins are on the top edge, unmirrored on the
# bottom edge.
set stack_low [expr {$gap_middle - ($manager_height - 2 * $halo) / 2.0}]
set mirrored_offset [expr {fmod(0.42 + 0.13 - fmod($descriptor_height, 0.42), 0.42)}]
set descriptor_y [expr {round($stack_low / 0.42) * 0.42 + $mirrored_offset}]
place_macro -macro_name [$descriptor getName] -location [list $strip_x $descriptor_y] -orientation MX -exact
set page_table_y [expr {round(($descriptor_y + $descriptor_height + $manager_channel) / 0.42) * 0.42 - 0.13}]
place_macro -macro_name [$page_table getName] -location [list $strip_x $page_table_y] -orientation R0 -exact
puts [format "floorplan: page manager SRAMs at y %.2f and %.2f, gap %.1f to %.1f um" \
    $descriptor_y $page_table_y $gap_low $gap_high]

# Rows around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Rows under the keep-out
# The global placer does not honour the keep-out's placement blockage, so
# the rows that reach into it are cut back to its halo.
set keep_lx [lindex $box 0]
set keep_ly [lindex $box 1]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keep_ly || [$row_box xMax] <= $keep_lx} continue
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    set sites [expr {($keep_lx - $row_x) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites * $spacing >= 20 * $dbu} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
}

# Pins
# Telecom buses and lane clocks and resets enter on the west edge, each
# lane beside its partition. The deframer link leaves east through the
# middle pair's pin channel. The register port, core_clk, the resets of the
# core and register domains and the test pins enter on the south edge, with
# core_clk at the middle of the strip.
set lane_pins {{} {} {} {}}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(?:tbus(\d)_|lane_clk(\d)$|lane_rst_n(\d)$)} $name -> a b c]} {
        set lane "$a$b$c"
        lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $name]]
    } elseif {[string match dfr_* $name]} {
        lappend east_pins $name
    } elseif {$name ne "core_clk"} {
        lappend south_pins $name
    }
}
set strip_middle [expr {round(($core_lx + $lane_width + $channel + $bank_x) / 2.0 / 0.48) * 0.48}]
# The pin's centre sits 0.5 um inside the die, so that all of it is inside.
place_pin -pin_name core_clk -layer Metal2 -location [list $strip_middle 0.5] -pin_size {0.2 1.0}
foreach pins $lane_pins index {0 1 2 3} {
    set low [expr {int($core_ly + (3 - $index) * ($lane_height + $channel))}]
    set high [expr {int($low + $lane_height)}]
    set_io_pin_constraint -pin_names $pins -region left:$low-$high
}
set middle [lindex $channel_middle 1]
set middle_channel [lindex $pair_channels 1]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {int($middle - $middle_channel / 2.0)}]-[expr {int($middle + $middle_channel / 2.0)}]
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {int($core_lx + $lane_width + $channel)}]-[expr {int($bank_x)}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -corner_avoidance 20

write_db $out/floorplan.odb
