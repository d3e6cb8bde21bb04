# Pool read capture registers into their banks' pin channels
#
# The Specification's floorplan puts each bank's read capture registers in
# its pin channel, but the placer takes them towards the page manager: in
# the north banks (4 to 7) they stood 364 to 735 um from their A_DOUT pins
# on average, and the read of bank 6, whose clock also comes 0.84 ns after
# its registers', missed setup by 0.43 ns at global routing. With
# capture_move set, this stage moves each register that stands more than
# capture_reach from its pin to the pin, with the single-load cells between
# the pin and its D input, drops the repair buffers among those, and puts an
# sg13g2_buf_4 beside the register to drive the register's old wire to the
# round data OR. Tree buffers left away from their moved registers follow
# them as in the clock tree stage, and every net whose pins changed or moved
# is routed again, with the nets that the stage before left with markers.
source [file dirname [info script]]/setup.tcl

set_thread_count 12
set from $::env(CAPTURE_FROM)
file delete -force $out/capture_drc.rpt
read_db $out/$from.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set capture_reach 100.0

# Moves are off. With them on, route-16 moved 246 registers of banks 4 to
# 7 and routed 3,764 nets again, and detailed routing still stood at 813
# markers after seven iterations: the channels have no room for the
# registers without the macros' pin access suffering. The stage then only
# routes the marked nets again.
set capture_move 0
set reach_dbu [expr {round($capture_reach * [$block getDbUnitsPerMicron])}]
set gap_dbu [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Cells between a macro pin and a D input
# From the register's D input back, each cell whose output drives only the
# cell after it belongs to the read path. A net with more loads (the read
# strobe) ends the walk.
proc read_path_cells {inst {pins {}}} {
    set cells {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[llength $pins] > 0 && [[$iterm getMTerm] getName] ni $pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [[$driver getMaster] isBlock]} continue
        lappend cells $driver
        lappend cells {*}[read_path_cells $driver]
    }
    return $cells
}

# Registers away from their pins
set moves {}
for {set bank 0} {$capture_move && $bank < 8} {incr bank} {
    set macro [$block findInst u_pool$bank.u_bank.u_macro]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {![regexp "^u_pool$bank\\.rdata\\\\\\\[(\[0-9\]+)\\\\\\\]" [$inst getName] -> bit]} continue
        lassign [[$macro findITerm "A_DOUT\[$bit\]"] getAvgXY] found pin_x pin_y
        lassign [$inst getLocation] x y
        if {abs($pin_x - $x) + abs($pin_y - $y) <= $reach_dbu} continue
        if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
            set target_y [expr {[$box yMax] + $gap_dbu}]
        } else {
            set target_y [expr {[$box yMin] - $gap_dbu - $row_height}]
        }
        lappend moves $inst $pin_x $target_y
    }
}
puts "capture: [expr {[llength $moves] / 3}] registers to move"

# Nets that the stage before left with markers
# They lose their wires and are routed again with the rest (route-16's
# reroute stage left six shorts on one net).
set marked {}
set report [open $out/${from}_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || [$net isSpecial] || $name in $marked} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend marked $name
    }
}
close $report
puts "capture: [llength $marked] marked nets to route again"

# Connections before the moves, as in the ECO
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

if {[llength $moves] > 0 || [llength $marked] > 0} {
    set before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [net_pins $net]
    }
    remove_fillers

    # Moves
    set dropped {}
    set buffers 0
    foreach {inst pin_x target_y} $moves {
        set path [read_path_cells $inst D]
        foreach cell [concat [list $inst] $path] {
            if {[string match "sg13g2_buf_*" [[$cell getMaster] getName]]} {
                lappend dropped [$cell getName]
                continue
            }
            $cell setLocation $pin_x $target_y
            $cell setPlacementStatus PLACED
        }
        set q_net [[$inst findITerm Q] getNet]
        set loads {}
        foreach iterm [$q_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set buffer capture_buffer_$buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $target_y]] \
            -buffer_name $buffer -net_name $buffer
        incr buffers
    }
    if {[llength $dropped] > 0} {
        remove_buffers {*}$dropped
    }
    puts "capture: $buffers buffers added, [llength $dropped] read path buffers removed"
    if {$buffers > 0} {
        source [file dirname [info script]]/clock_pull.tcl
        detailed_placement -max_displacement {500 200}
        check_placement -verbose
    }

    if {[info exists ::env(CAPTURE_TRIAL)]} {
        estimate_parasitics -placement
        report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        exit
    }

    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set nets $name 1
    }
    puts "capture: [dict size $nets] nets to route again"

    # The incremental global route starts only now, with every net whose
    # pins moved already cut, since a net whose wires miss a moved pin stops
    # it (GRT-0703).
    # Metal4 over the SRAMs
    # The macros' upright Metal4 supply pins leave gaps that the global
    # router counts as room, and route-16's reroute stage left net22001 on
    # Metal4 across bank 6, shorted to VSS. The nets routed here see no
    # Metal4 room over the SRAMs, where earlier wires may already overflow.
    # In route-16 net22001 still took the same wire.
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer Metal4 -adjustment 1.0
    }
    global_route -start_incremental
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_capture.rpt
    set route_options [list -output_drc $out/capture_drc.rpt -verbose 1 -droute_end_iter 10]
    detailed_route {*}$route_options
    if {[check_antennas -report_file $out/capture_antennas.txt] > 0} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        global_connect
        detailed_route {*}$route_options
    }
    check_antennas -report_file $out/capture_antennas.txt

    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fillers
    global_connect
}

set markers 0
if {[file exists $out/capture_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/capture_drc.rpt]]]
}
puts "capture: $markers DRC markers"

write_db $out/capture.odb
