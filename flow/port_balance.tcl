# Port registers' clock arrival at the top, on the routed database
#
# Sign-off holds every register on a port path within a bound of its
# clock's mean arrival at every corner (flow/port_skew.tcl). The tree is
# built and balanced with placement parasitics, and once routed the
# deframer link's registers, on their early branch, lie furthest after
# core_clk's mean.
#
# This stage reads the routed database named by BALANCE_FROM (the last
# antenna rounds' in the flow) and its own extraction named by
# BALANCE_SPEF, and measures each clock's port registers against the
# clock's mean. While a port register lies further from the mean than its
# bound less BALANCE_MARGIN (0.20 ns) at any corner, the lowest tree
# buffer above it whose sinks are all port registers is hung one level
# higher or lower on the tree:
#   late:  its input moves from its parent's output net to the net that
#          feeds its parent, which takes one buffer out of its path;
#   early: its input moves to the output net of a sibling buffer that
#          drives other tree buffers, which adds one.
# A moved net takes the placement estimate, scaled as in the top's ECO,
# until it is routed. A net takes at most eight loads, the kit's fanout
# limit, and a buffer left with no load is removed. The changed nets are
# then routed again and nothing else changes: no cell is sized or added,
# since the resizer stops (EST-0104) on parasitics that direct database
# edits have left behind. The final stage's port skew check
# (flow/port_skew_check.tcl) judges the result on its extraction.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/unrouted.tcl
source [file dirname [info script]]/port_skew.tcl
set_thread_count 12

set margin 0.20
if {[info exists ::env(BALANCE_MARGIN)]} {
    set margin $::env(BALANCE_MARGIN)
}

# BALANCE_DRY stops after the moves, for a look at the offsets.
set balance_from $::env(BALANCE_FROM)
set spef_dir $::env(BALANCE_SPEF)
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
foreach corner $corners {
    read_spef -corner $corner $out/$spef_dir/$corner.spef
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

# {clock {pin {corner ns}}} and {clock {corner ns}} of every clock's port
# registers
set names [port_registers]
set clocks [register_clocks]
proc measure_all {names clocks} {
    set found {}
    set means {}
    foreach clock_name $clocks {
        lassign [measure_ports $clock_name $names] pins mean
        if {[dict size $pins] == 0} continue
        dict set found $clock_name $pins
        dict set means $clock_name $mean
    }
    return [list $found $means]
}

# Registers and corners beyond the balancing target, written to a file
proc report_all {file found means margin} {
    set channel [open $file w]
    set over 0
    dict for {clock_name pins} $found {
        set target [expr {[port_skew_limit $clock_name] - $margin}]
        incr over [report_ports $channel $clock_name $pins [dict get $means $clock_name] $target]
    }
    close $channel
    puts [exec grep -v "^    " $file]
    return $over
}

proc count_over {found means margin} {
    set over 0
    dict for {clock_name pins} $found {
        set target [expr {[port_skew_limit $clock_name] - $margin}]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                if {abs($time - [dict get $means $clock_name $corner]) > $target} {
                    incr over
                }
            }
        }
    }
    return $over
}

lassign [measure_all $names $clocks] found means
set over [report_all $out/balance_ports_before.txt $found $means $margin]
set moves 0
set removed 0
set tried {}
for {set round 0} {$round < 12 && $over > 0} {incr round} {
    # The port register furthest beyond its target, at the corner where it is
    set worst_pin ""
    set worst 0.0
    set worst_excess 0.0
    dict for {clock_name pins} $found {
        set target [expr {[port_skew_limit $clock_name] - $margin}]
        dict for {pin corners} $pins {
            if {$pin in $tried} continue
            dict for {corner time} $corners {
                set offset [expr {$time - [dict get $means $clock_name $corner]}]
                set excess [expr {abs($offset) - $target}]
                if {$excess > $worst_excess} {
                    set worst_excess $excess
                    set worst $offset
                    set worst_pin $pin
                }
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
    lassign [measure_all $names $clocks] found means
    set over [count_over $found $means $margin]
}
puts "port_balance: $moves buffers moved, $removed removed"
report_all $out/balance_ports_after.txt $found $means $margin
if {[info exists ::env(BALANCE_DRY)]} {
    exit
}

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
set antennas [check_antennas -report_file $out/balance_antennas.txt]

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_unrouted balance

set markers 0
if {[file exists $out/balance_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/balance_drc.rpt]]]
}
puts "port_balance: $markers DRC markers, $antennas nets over the antenna ratio"
write_db $out/balance.odb
