# Gray-bus arrivals at the first synchroniser stage of the partition
# Run by scripts/gray_skew.sh, one session for each corner.
source [file dirname [info script]]/sta_load.tcl
set spread_limit $::env(SPREAD_LIMIT)
set arrival_limit $::env(ARRIVAL_LIMIT)
sta::worst_slack_cmd max
if {!$::clock_tree_built} {
    puts "note: no clock tree yet, so these arrivals leave out the launch clock's latency"
}

# Buses
# Each Gray bus ends on the stage1 register of its synchroniser.
set buses {
    u_time_sync.u_sync   "time base, core_clk to lane_clk"
    u_ebuf.u_write_sync  "ebuf write pointer, lane_clk to core_clk"
    u_ebuf.u_read_sync   "ebuf read pointer, core_clk to lane_clk"
}
set stages {}
foreach cell [get_cells *] {
    if {[regexp {^(.*)\.stage1\[(\d+)\]} [get_full_name $cell] -> prefix bit] && [dict exists $buses $prefix]} {
        dict set stages $prefix $bit $cell
    }
}

# Arrivals
# Each bit's late arrival is the latest edge at D and its early arrival the
# earliest, both counted from the launching clock's edge at the port, so
# with the launch clock's latency. The spread is the latest late arrival
# less the earliest early one.
dict for {prefix title} $buses {
    puts "\n$title ($prefix), $corner corner"
    if {![dict exists $stages $prefix]} {
        puts "FAIL  $prefix $corner: no stage1 register in the netlist"
        continue
    }
    puts [format "  %-4s %-48s %-9s %9s %9s" bit launch clock early late]
    set late_values {}
    set early_values {}
    foreach bit [lsort -integer [dict keys [dict get $stages $prefix]]] {
        set pin [get_pins [get_full_name [dict get $stages $prefix $bit]]/D]
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} {
            puts "FAIL  $prefix\[$bit\] $corner: no timed path to D"
            continue
        }
        set launch [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]
        set launch_clock [get_name [get_property $path startpoint_clock]]
        set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        lappend late_values $late
        lappend early_values $early
        puts [format "  %-4s %-48s %-9s %9.3f %9.3f" $bit $launch $launch_clock $early $late]
    }
    if {[llength $late_values] == 0} continue
    set latest [tcl::mathfunc::max {*}$late_values]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$early_values]}]
    puts [format "%-4s  %s %s spread %.3f ns (limit %.2f)" [expr {$spread <= $spread_limit ? "pass" : "FAIL"}] $prefix $corner $spread $spread_limit]
    puts [format "%-4s  %s %s latest %.3f ns (limit %.2f)" [expr {$latest <= $arrival_limit ? "pass" : "FAIL"}] $prefix $corner $latest $arrival_limit]
}
puts "sta done"
