# One corner of ddc_top with its partitions flat, or of ddc_lane alone, in sta
# STA_CORNER, STA_LEVEL, the netlists and SPEF files and SIGNOFF_MODE come from the caller.
set corner $::env(STA_CORNER)
set level $::env(STA_LEVEL)

source [file join [file dirname [info script]] sta_liberty.tcl]

# Netlists and parasitics
# Each partition instance takes the partition's own SPEF under its path.
read_verilog $::env(LANE_NETLIST)
if {$level eq "ddc_top"} {
    read_verilog $::env(TOP_NETLIST)
}
link_design $level
set partitions {}
if {$level eq "ddc_top"} {
    read_spef $::env(TOP_SPEF)
    foreach cell [get_cells -filter "ref_name == ddc_lane"] {
        lappend partitions [get_full_name $cell]
        read_spef -path [get_full_name $cell] $::env(LANE_SPEF)
    }
    if {[llength $partitions] != 4} {
        error "sta_load: [llength $partitions] partition instances, not 4"
    }
} else {
    read_spef $::env(LANE_SPEF)
}

# Drivers without parasitics
# Only drivers with loads count. The tree's dummy loads, unused SRAM
# outputs and unread inputs drive nothing and carry no parasitics
# (1,336 of them on route-4's flat top).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL  parasitics: no annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_pins -quiet $name]] > 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        puts "FAIL  parasitics: unparsed line '$name'"
        continue
    }
    if {[llength $net] == 0} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    puts "FAIL  parasitics: [llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
}

# Constraints
# Clocks are propagated once a tree is built (clock buffers from CTS are
# named clkbuf*). Before that they stay ideal, as in the flow.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc sdc/$level.sdc
if {$::env(SIGNOFF_MODE) eq "shift"} {
    read_sdc sdc/${level}_shift.sdc
}
if {$level eq "ddc_top"} {
    read_sdc sdc/ddc_top_flat.sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "sta_load: $level, $::env(SIGNOFF_MODE) mode, $corner corner, [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks (no tree)"}]"
