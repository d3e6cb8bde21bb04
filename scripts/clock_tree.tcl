# Clock insertion and skew from a clock port to every register and SRAM clock pin
# Run by scripts/clock_tree.sh: core_clk flat at the top, lane_clk in the partition.
source [file dirname [info script]]/sta_load.tcl
set clock $::env(CLOCK_NAME)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

# The clocks are propagated here even before the tree, so that a missing
# tree shows as a miss and not as an ideal pass.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
if {!$::clock_tree_built} {
    puts "note: no clock tree in the netlist, so the clock nets are timed as they stand"
}

# Sinks
# Late arrivals of the rising edge, with the constraints' derates. Clock
# gates are part of the tree, not sinks.
set arrivals {}
set unreached 0
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match *slgcp* [[[$pin instance] cell] name]]} continue

    # A two-port SRAM is listed under both its clocks with every clock pin,
    # so a pin counts only under the clock that reaches it.
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unreached
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
if {$unreached} {
    puts "FAIL  $clock $corner: $unreached clock pins without an arrival"
}
if {[llength $arrivals] == 0} {
    puts "FAIL  $clock $corner: no clocked register pin"
} else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%-4s  %s %s insertion %.3f ns (limit %.2f) at %s" [expr {$latest <= $insertion_limit ? "pass" : "FAIL"}] \
        $clock $corner $latest $insertion_limit $latest_pin]
    puts [format "%-4s  %s %s skew %.3f ns (limit %.2f) over %d sinks, earliest %.3f ns at %s" [expr {$skew <= $skew_limit ? "pass" : "FAIL"}] \
        $clock $corner $skew $skew_limit [llength $arrivals] $earliest $earliest_pin]
}
puts "sta done"
