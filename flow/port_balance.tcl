# Port registers' clock arrival at the top, on the routed database
#
# Sign-off holds every register on a port path of core_clk within 0.5 ns
# of the clock's mean arrival over all its registers, at every corner
# (Specification limits, clocks). The tree is built and balanced with
# placement parasitics, and the routed tree can end further apart: the
# deframer link's registers, on an early branch aimed at 4.2 ns, came to
# 4.26 ns against a mean of 3.70 ns at the slow corner once routed.
#
# Not in the flow yet. Run whole on route-21's tidy database and its
# extraction, it moved three span buffers and then stopped in its setup
# repair with EST-0104 (inconsistent parasitics state), after the moves had
# been made on the database directly; the moves alone (BALANCE_DRY) run.
#
# This stage reads the last ECO pass's database and its extraction and
# measures each port register's arrival against the mean, as sign-off
# does (the latency midway between early and late, with macros left out).
# While a port register lies more than BALANCE_MARGIN (0.30 ns) from the
# mean at any corner, the lowest tree buffer above it whose sinks are all
# port registers is hung one level higher or lower on the tree:
#   late:  its input moves from its parent's output net to the net that
#          feeds its parent, which takes one buffer out of its path;
#   early: its input moves to the output net of a sibling buffer that
#          drives other tree buffers, which adds one.
# The margin is 0.30 ns and not 0.5: on route-21's tidy database this
# measure read dfr_group[0] +0.480 ns from the mean, where sign-off read
# +0.558 ns on the same flow's final database, about 0.08 ns more.
# A net takes at most eight loads, the kit's fanout limit. A buffer left
# with no load is removed. Setup is then sized up as in the last ECO pass,
# hold repaired, and only the changed nets are routed again.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/unrouted.tcl
set_thread_count 12

set margin 0.30
if {[info exists ::env(BALANCE_MARGIN)]} {
    set margin $::env(BALANCE_MARGIN)
}


# BALANCE_FROM and BALANCE_SPEF name another database and extraction, and
# BALANCE_DRY stops after the moves, for a look at an earlier stage.
set balance_from eco_last
set spef_dir balance
if {[info exists ::env(BALANCE_FROM)]} {
    set balance_from $::env(BALANCE_FROM)
    set spef_dir $::env(BALANCE_SPEF)
}
read_db $out/$balance_from.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Parasitics as in the top's ECO: changed nets take the scaled estimate,
# all others their extraction.
remove_fillers
set_wire_rc -signal -resistance [expr {2.07259e-3 * 1.25}] -capacitance [expr {1.73072e-4 * 1.25}]
set_wire_rc -clock -resistance [expr {2.07259e-3 * 1.25}] -capacitance [expr {1.73072e-4 * 1.25}]
estimate_parasitics -placement
if {$spef_dir ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $out/$spef_dir/$corner.spef
    }
}
timing_summary $out/balance_before.txt

# Registers on port paths
# Every data port but the test controls, whose case analysis holds them in
# the functional mode; the registers are those that the clock reaches.
proc port_registers {clock} {
    set ports {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[string match *clk* $name] || $name in {scan_en scan_mode}} continue
        lappend ports $port
    }
    set pins {}
    foreach port $ports {
        set ends {}
        if {[get_property $port direction] eq "input"} {
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
                lappend ends [get_property $path endpoint]
            }
        } else {
            foreach path [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000 \
                              -unique_paths_to_endpoint] {
                lappend ends [get_property $path startpoint]
            }
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
                dict set pins [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $pins]
}

# {pin {corner ns}} of the port registers and {corner ns} of the mean
proc measure_ports {clock names} {
    lassign [::clock_arrival::measure $clock] name pins means
    set found {}
    dict for {pin corners} $pins {
        set full [get_full_name $pin]
        if {$full ni $names} continue
        dict for {corner time} $corners {
            dict set found $full $corner [expr {$time * 1e9}]
        }
    }
    return [list $found [dict map {corner time} $means {expr {$time * 1e9}}]]
}

proc report_ports {file names found means margin} {
    set report [open $file w]
    set over 0
    dict for {corner mean} $means {
        set rows {}
        dict for {pin corners} $found {
            if {[dict exists $corners $corner]} {
                lappend rows [list [dict get $corners $corner] $pin]
            }
        }
        set rows [lsort -real -index 0 $rows]
        set worst 0.0
        foreach row $rows {
            set offset [expr {[lindex $row 0] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $margin} {
                incr over
            }
        }
        puts $report [format "%-5s mean %.3f ns, %d port registers, %.3f to %.3f ns, worst offset %+.3f ns" \
            $corner $mean [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] $worst]
        foreach row $rows {
            puts $report [format "    %.3f %+.3f %s" [lindex $row 0] [expr {[lindex $row 0] - $mean}] [lindex $row 1]]
        }
    }
    close $report
    puts [exec head -1 $file]
    return $over
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - ([clock_driver $net] eq "" ? 0 : 1)}]
}

# Register clock pins below a tree buffer
proc sinks_below {inst} {
    set sinks {}
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $sinks
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend sinks {*}[sinks_below $load]
        } else {
            lappend sinks [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $sinks
}

# The lowest tree buffer above a register pin whose sinks are all port
# registers
proc own_buffer {pin_name names} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set buffer [$driver getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            return ""
        }
        set own 1
        foreach sink [sinks_below $buffer] {
            if {$sink ni $names} {
                set own 0
                break
            }
        }
        if {$own} {
            return $buffer
        }
        set net [[$buffer findITerm A] getNet]
    }
    return ""
}

# Connections before the moves, to find the nets to route again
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

# The SDC sets a variable of its own named clock, so this name is set after it.
set port_clock core_clk
set names [port_registers $port_clock]
lassign [measure_ports $port_clock $names] found means
set over [report_ports $out/balance_ports_before.txt $names $found $means $margin]
set moves 0
set removed 0
set tried {}
for {set round 0} {$round < 12 && $over > 0} {incr round} {
    # The port register furthest from the mean, at the corner where it is
    set worst_pin ""
    set worst 0.0
    dict for {pin corners} $found {
        if {$pin in $tried} continue
        dict for {corner time} $corners {
            set offset [expr {$time - [dict get $means $corner]}]
            if {abs($offset) > $margin && abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
    }
    if {$worst_pin eq ""} break
    set buffer [own_buffer $worst_pin $names]
    if {$buffer eq ""} {
        puts [format "port_balance: %s at %+.3f ns has no tree buffer of its own" $worst_pin $worst]
        lappend tried $worst_pin
        continue
    }
    set input [$buffer findITerm A]
    set from_net [$input getNet]
    set parent [[clock_driver $from_net] getInst]
    set target ""
    if {$worst > 0} {
        set parent_input [$parent findITerm A]
        if {$parent_input ne "NULL" && [$parent_input getNet] ne "NULL" && [load_count [$parent_input getNet]] < 8} {
            set target [$parent_input getNet]
        }
    } else {
        foreach iterm [$from_net getITerms] {
            set sibling [$iterm getInst]
            if {[$iterm isOutputSignal] || $sibling eq $buffer} continue
            if {![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
            set sibling_net [[$sibling findITerm X] getNet]
            if {$sibling_net ne "NULL" && [load_count $sibling_net] < 8} {
                set target $sibling_net
                break
            }
        }
    }
    if {$target eq ""} {
        puts [format "port_balance: %s at %+.3f ns, buffer %s: no net with room" $worst_pin $worst [$buffer getName]]
        lappend tried $worst_pin
        continue
    }
    $input disconnect
    $input connect $target
    incr moves
    puts [format "port_balance: %s at %+.3f ns: %s moved from %s to %s" $worst_pin $worst [$buffer getName] \
        [$from_net getName] [$target getName]]
    if {[load_count $from_net] == 0} {
        set dead [[clock_driver $from_net] getInst]
        set dead_input [$dead findITerm A]
        set dead_output [$dead findITerm X]
        $dead_input disconnect
        $dead_output disconnect
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $from_net
        incr removed
    }
    # The moved nets lose their extraction and take the estimate at the
    # next timing query.
    lassign [measure_ports $port_clock $names] found means
    set over 0
    dict for {pin corners} $found {
        dict for {corner time} $corners {
            if {abs($time - [dict get $means $corner]) > $margin} {
                incr over
            }
        }
    }
}
puts "port_balance: $moves buffers moved, $removed removed"
report_ports $out/balance_ports_after.txt $names $found $means $margin
if {[info exists ::env(BALANCE_DRY)]} {
    exit
}

# Setup and hold
# As in the last ECO pass (flow/eco.tcl): sizing only for setup, with an
# incremental global route opened and closed first, then hold.
global_route -start_incremental
global_route -end_incremental
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_passes 10 -sequence "sizeup"
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
detailed_placement -max_displacement {1000 500}
check_placement -verbose
timing_summary $out/balance_after.txt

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
puts "port_balance: $changed nets to route again"

# Routing as in the top's ECO: a fresh global route with the layer
# adjustments of flow/global_route.tcl, then the detailed router on the
# nets without wires, ending after its fourth round.
dict for {layer adjustment} {Metal2 0.3 Metal3 0.0 Metal4 0.1 Metal5 0.0 TopMetal1 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion_balance.rpt -congestion_iterations 50
detailed_route -output_drc $out/balance_drc.rpt -verbose 1 -droute_end_iter 4
check_antennas -report_file $out/balance_antennas.txt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_unrouted balance

set markers 0
if {[file exists $out/balance_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/balance_drc.rpt]]]
}
puts "port_balance: $markers DRC markers"
write_db $out/balance.odb
