# Gray-bus arrivals at the first synchroniser stage, in the partition alone or in every partition of the top
# Run by scripts/gray_skew.sh, one session for each corner.
source [file dirname [info script]]/sta_load.tcl
set spread_limit $::env(SPREAD_LIMIT)
set arrival_limit $::env(ARRIVAL_LIMIT)
sta::worst_slack_cmd max
# In the top every path search warns that core_clk and reg_clk have no
# common period. Their paths are bounded crossings, and the report must
# hold only its own lines, so the warning is silenced.
suppress_msg 1010
if {!$::clock_tree_built} {
    puts "note: no clock tree yet, so these arrivals leave out the launch clock's latency"
}

# Buses
# Each Gray bus ends on the stage1 register of its synchroniser, one for
# each bit of its width.
set buses {
    u_time_sync.u_sync   {16 "time base, core_clk to lane_clk"}
    u_ebuf.u_write_sync  {9 "ebuf write pointer, lane_clk to core_clk"}
    u_ebuf.u_read_sync   {9 "ebuf read pointer, core_clk to lane_clk"}
}
if {$level eq "ddc_top"} {
    set owners [lsort $partitions]
} else {
    set owners ddc_lane
}
puts "expect: [expr {[dict size $buses] * [llength $owners]}] buses"

# In the top a stage1 register is named PARTITION/BUS.stage1[BIT]...
set stages {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {![regexp {^(?:([^/]+)/)?([^/]*)\.stage1\[(\d+)\]} $name -> owner prefix bit]} continue
    if {$owner eq ""} {
        set owner ddc_lane
    }
    if {[dict exists $buses $prefix] && $owner in $owners} {
        dict set stages $owner $prefix $bit $cell
    }
}

# Arrivals
# Each bit's late arrival is the latest edge at D and its early arrival the
# earliest, both counted from the launching clock's edge at the level's
# port, so with the launch clock's latency. The spread is the latest late
# arrival less the earliest early one. A bit without a register, without a
# timed path or with an arrival that is not a number fails its bus.
foreach owner $owners {
    dict for {prefix spec} $buses {
        lassign $spec width title
        puts "\n$owner $title ($prefix), $corner corner"
        set verdict_line "%-4s  bus $owner $prefix $corner bits %d of $width spread %s latest %s bit %s limits [format "%.2f %.2f" $spread_limit $arrival_limit]"
        if {![dict exists $stages $owner $prefix]} {
            puts "FAIL  $owner $prefix $corner: no stage1 register in the netlist"
            puts [format $verdict_line FAIL 0 - - -]
            continue
        }
        puts [format "  %-4s %-48s %-9s %9s %9s" bit launch clock early late]
        set found [dict get $stages $owner $prefix]
        set complete 1
        foreach bit [dict keys $found] {
            if {$bit >= $width} {
                puts "FAIL  $owner $prefix\[$bit\] $corner: bit outside the bus's $width bits"
                set complete 0
            }
        }
        set late_values {}
        set early_values {}
        set latest_bit ""
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $found $bit]} {
                puts "FAIL  $owner $prefix\[$bit\] $corner: no stage1 register"
                set complete 0
                continue
            }
            set pin [get_pins [get_full_name [dict get $found $bit]]/D]
            set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
            if {$path eq ""} {
                puts "FAIL  $owner $prefix\[$bit\] $corner: no timed path to D"
                set complete 0
                continue
            }
            set launch [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}]
            set launch_clock [get_name [get_property $path startpoint_clock]]
            set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3 || abs($early) > 1e3} {
                puts "FAIL  $owner $prefix\[$bit\] $corner: arrival '$early' '$late' is not a number of ns"
                set complete 0
                continue
            }
            if {$latest_bit eq "" || $late > [tcl::mathfunc::max {*}$late_values]} {
                set latest_bit $bit
            }
            lappend late_values $late
            lappend early_values $early
            puts [format "  %-4s %-48s %-9s %9.3f %9.3f" $bit [regsub {^[^/]+/} $launch {}] $launch_clock $early $late]
        }
        if {[llength $late_values] == 0} {
            puts [format $verdict_line FAIL 0 - - -]
            continue
        }
        set latest [tcl::mathfunc::max {*}$late_values]
        set spread [expr {$latest - [tcl::mathfunc::min {*}$early_values]}]
        set verdict [expr {$complete && $spread <= $spread_limit && $latest <= $arrival_limit ? "pass" : "FAIL"}]
        puts [format $verdict_line $verdict [llength $late_values] [format %.3f $spread] [format %.3f $latest] $latest_bit]
    }
}
puts "sta done"
