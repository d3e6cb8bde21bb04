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
# the height. The width is the specification's die-area goal. Each pool
# pair is two banks facing an 80 um pin channel, which carries both banks'
# data west on Metal3 and Metal5 (with 60 um, the channels overflowed by 513
# in global routing, route-1). The strip between the partitions and the pool
# column takes the rest of the width and must hold the top's cells at 60%
# density, with the page manager SRAMs and their halos beside them. The die
# cannot widen, and admission's per-group lead figures take a tenth of the
# cells, so the limit is 61% rather than the 55% of route-14. Route-17 and
# route-18 filled the strip to 60% with no overflow in global routing, and
# the mends of the LCAS hold and the aligner's retry then took it just past
# 60% (1,328,917 um2).
set margin_x 10.08
set margin_y 11.34
set channel 40.32
set pin_channel 80.0
set halo 10.0
set die_width 3631.20
set pair_height [expr {2 * $bank_height + $pin_channel}]
set die_height [expr {2 * $margin_y + 4 * $lane_height + 3 * $channel}]
set die_height [expr {ceil($die_height / 0.42) * 0.42}]
set strip_width [expr {$die_width - 2 * $margin_x - $lane_width - $channel - $bank_width - $halo}]
set strip_height [expr {$die_height - 2 * $margin_y - $pair_height - 2 * $halo}]
set manager_area [expr {($descriptor_width + $page_table_width + 4 * $halo) * ($descriptor_height + 2 * $halo)}]
set strip_density [expr {$cell_area * 1.15 / ($strip_width * $strip_height - $manager_area)}]
puts [format "floorplan: cells %.0f um2, strip %.1f um, density %.2f, die %.2f x %.2f um" \
    $cell_area $strip_width $strip_density $die_width $die_height]
if {$strip_density > 0.61} {
    error "floorplan: the strip holds the top's cells at more than 61% density"
}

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

# Banks 6 and 7 pair on the north edge above the strip, their east end
# just under 100 um from the keep-out's halo, so that the corridor between
# them carries the nets from the pool column and the strip to the pair's
# east mouth and is no wider than a plain channel may be. Flush with the
# keep-out (route-6), the pin channel opened only to the west, and the
# router took about 300 nets across bank 6.
set corridor 99.5
set north_x [expr {ceil(($keepout_lx - $halo - $corridor - $bank_width) / 0.48) * 0.48}]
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
# The descriptor and the page table stand side by side on the strip's south
# edge, mirrored so that their pins face north into the page manager's
# logic, with the descriptor against the pool column's halo. Nothing lies
# south of them, so no other unit's nets or clock wires pass round them.
# In the strip's middle (route-9 to route-11) they had logic on both sides,
# and the nets and tree buffers that ran round the descriptor's east end
# left the router's markers there. A 40 um gap between the two takes
# core_clk from its pin on the south edge.
set clock_gap 40.0
set manager_y [expr {$core_ly + fmod(0.42 + 0.13 - fmod($descriptor_height, 0.42), 0.42)}]
set descriptor_x [expr {floor(($bank_x - 2 * $halo - $descriptor_width) / 0.48) * 0.48}]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $manager_y] -orientation MX -exact
set page_table_x [expr {floor(($descriptor_x - $clock_gap - $page_table_width) / 0.48) * 0.48}]
place_macro -macro_name [$page_table getName] -location [list $page_table_x $manager_y] -orientation MX -exact
if {$page_table_x < $core_lx + $lane_width + $channel + $halo} {
    error "floorplan: the page manager SRAMs reach the partition column"
}
puts [format "floorplan: descriptor at x %.2f, page table at x %.2f, y %.2f um" $descriptor_x $page_table_x $manager_y]

# Rows around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Register front end
# The reg_clk front end is fenced between the partition column and the page
# table, at the register port's pins on the south edge. Left to the placer,
# it sat about 700 um north of them with that corner empty (route-13).
set front_box [list [expr {$core_lx + $lane_width + $channel}] $core_ly \
    [expr {$page_table_x - $halo}] [expr {$manager_y + $page_table_height + $halo}]]
set front_region [odb::dbRegion_create $block reg_front]
odb::dbBox_create $front_region {*}[lmap value $front_box {expr {round($value * $dbu)}}]
set front_cells 0
foreach inst [$block getInsts] {
    if {[string match u_reg_if.u_front* [$inst getName]]} {
        $front_region addInst $inst
        incr front_cells
    }
}
if {$front_cells == 0} {
    error "floorplan: no register front end cells for its region"
}
puts [format "floorplan: %d register front end cells fenced at x %.2f to %.2f, y %.2f to %.2f um" $front_cells {*}[lmap {i} {0 2 1 3} {lindex $front_box $i}]]

# Bank cells in their pin channels
# The input and read capture registers of each bank are fenced into its
# pair's pin channel. Left to the placer, the capture registers of banks 4
# to 7 stood a mean 364 to 735 um from their A_DOUT pins, drawn towards the
# round data OR, and the long A_DOUT wires broke the SRAM's load limit and
# the read's setup (route-16).
set pool_cells 0
foreach {lower upper} $banks pair {0 1 2 3} {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    set channel_box [list [$lower_box xMin] [expr {[$lower_box yMax] + $halo_dbu}] \
        [$lower_box xMax] [expr {[$upper_box yMin] - $halo_dbu}]]
    set pair_region [odb::dbRegion_create $block pool_pair$pair]
    odb::dbBox_create $pair_region {*}$channel_box
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match u_pool[expr {2 * $pair}].* $name] || [string match u_pool[expr {2 * $pair + 1}].* $name]} {
            $pair_region addInst $inst
            incr pool_cells
        }
    }

    # The read path's gates between A_DOUT and the capture register carry no
    # instance name of the bank, so they join the fence too: each A_DOUT
    # load, and from it each cell that is the single load of the one before.
    foreach bank [list $lower $upper] {
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set path {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend path [$load getInst]
                }
            }
            while {[llength $path] > 0} {
                set path [lassign $path inst]
                if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
                $pair_region addInst $inst
                incr pool_cells
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    set loads {}
                    foreach load [[$output getNet] getITerms] {
                        if {$load ne $output} {
                            lappend loads [$load getInst]
                        }
                    }
                    if {[llength $loads] == 1} {
                        lappend path [lindex $loads 0]
                    }
                }
            }
        }
    }
}
if {$pool_cells == 0} {
    error "floorplan: no pool bank cells for the pin channels"
}
puts "floorplan: $pool_cells pool bank cells fenced into the pin channels"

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
set clock_x [expr {round(($page_table_x + $page_table_width + $descriptor_x) / 2.0 / 0.48) * 0.48}]
# The pin's centre sits 0.5 um inside the die, so that all of it is inside.
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x 0.5] -pin_size {0.2 1.0}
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
    -region bottom:[expr {int($core_lx + $lane_width + $channel)}]-[expr {int($page_table_x - $halo)}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -corner_avoidance 20

write_db $out/floorplan.odb
