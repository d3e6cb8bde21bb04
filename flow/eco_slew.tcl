# Slew at the SRAM inputs, from the extracted wires of the ECO's database
#
# The ECO's repairs see the nets that they make without parasitics, and its
# hold repair put sg13g2_dlygate4sd3_1 cells in front of SRAM data pins
# whose wires a delay cell cannot drive within the SRAMs' 0.5952 ns input
# limit at the slow corner (four pins at 0.599 ns in route-15's partition).
# This stage reads the ECO database's own extraction, puts an sg13g2_buf_4
# beside every SRAM input pin whose slew is above 95% of that limit, and
# routes the changed nets again.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_summary.tcl

if {$::env(DESIGN) eq "ddc_lane"} {
    set_thread_count 8
    set top_layer Metal5
} else {
    set_thread_count 12
    set top_layer TopMetal1
}

file delete -force $out/eco_slew_drc.rpt
read_db $out/eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
foreach corner $corners {
    read_spef -corner $corner $out/eco_slew/$corner.spef
}

# Pins over 95% of the limit
set sram_slew_limit 0.5952
set loads {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.95 * $sram_slew_limit} continue
    lappend loads [get_full_name $pin] $slew
}

# Fanout over the limit
# The ECO's antenna rounds add diodes to nets that its repair had brought
# to the fanout limit of 8. In route-19's partition fanout4841 drove seven
# gates and three diodes. The gates farthest from such a driver move behind
# a buffer of their own, enough of them to bring both nets within the limit.
set fanout_limit 8
set spread {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set gates {}
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr inputs
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend gates $iterm
        }
    }
    if {$driver eq "" || $inputs <= $fanout_limit} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set keyed {}
    foreach gate $gates {
        lassign [$gate getAvgXY] found x y
        lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $gate]
    }
    set keyed [lsort -integer -decreasing -index 0 $keyed]
    set moved [expr {$inputs - $fanout_limit + 1}]
    set pins {}
    foreach entry [lrange $keyed 0 [expr {$moved - 1}]] {
        set gate [lindex $entry 1]
        lappend pins [[$gate getInst] getName]/[[$gate getMTerm] getName]
    }
    lappend spread [$net getName] $pins
}

# Buffers
# Each buffer stands at its SRAM pin, or at the centre of the gates that
# it takes from an over-fanout net, and the old net and the buffer's own
# lose their wires, so that only they are routed again.
set buffers 0
if {[llength $loads] > 0 || [llength $spread] > 0} {
    remove_fillers
    global_route -start_incremental
    set changed {}
    foreach {name slew} $loads {
        lassign [split $name /] instance terminal
        set iterm [[$block findInst $instance] findITerm $terminal]
        lassign [$iterm getAvgXY] found x y
        set old_net [$iterm getNet]
        set buffer sram_slew_$buffers
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $name \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name $buffer
        puts [format "eco_slew: %s at %.3f ns, buffered" $name $slew]
        lappend changed $old_net [$iterm getNet]
        incr buffers
    }
    foreach {name pins} $spread {
        set old_net [$block findNet $name]
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [split $pin /] instance terminal
            lassign [[[$block findInst $instance] findITerm $terminal] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer fanout_split_$buffers
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pins] \
            -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
                [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]] \
            -buffer_name $buffer -net_name $buffer
        puts [format "eco_slew: %s over the fanout limit, %d gates behind %s" $name [llength $pins] $buffer]
        lassign [split [lindex $pins 0] /] instance terminal
        lappend changed $old_net [[[$block findInst $instance] findITerm $terminal] getNet]
        incr buffers
    }
    detailed_placement -max_displacement {200 100}
    check_placement -verbose

    # The pin's old net and the buffer's own, whose name insert_buffer
    # numbers
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $out/congestion_eco_slew.rpt
    set route_options [list -output_drc $out/eco_slew_drc.rpt -verbose 1]
    detailed_route {*}$route_options
    if {[check_antennas -report_file $out/eco_slew_antennas.txt] > 0} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        global_connect
        detailed_route {*}$route_options
    }
    check_antennas -report_file $out/eco_slew_antennas.txt

    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    filler_placement $fillers
    global_connect
}
puts "eco_slew: $buffers buffers"

set markers 0
if {[file exists $out/eco_slew_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $out/eco_slew_drc.rpt]]]
}
puts "eco_slew: $markers DRC markers"

write_db $out/eco_slew.odb
