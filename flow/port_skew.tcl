# Port registers' clock arrival against the clock's mean
#
# Sign-off holds every register on a port path within 3% of its clock's
# period or 0.5 ns, whichever is more, of the clock's mean arrival at
# every corner, since both levels hold macros (Specification limits,
# clocks). The mean and each register's arrival are those of the sign-off
# helpers' ::clock_arrival::measure (the latency midway between early and
# late, over every register of the clock, macros left out). Sourced by the
# top's balancing stage and its port skew check, after the SDC.

# Limit of a clock in ns
proc port_skew_limit {clock} {
    return [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
}

# Clock pins of the registers on port paths: every data port but the
# clocks and the test controls, whose case analysis holds them.
proc port_registers {} {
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

# {pin {corner ns}} of a clock's port registers and {corner ns} of its mean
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

# Writes a clock's port registers by corner to a channel, and returns
# the number of registers and corners over the bound (ns).
proc report_ports {channel clock found means bound} {
    set over 0
    dict for {corner mean} $means {
        set rows {}
        dict for {pin corners} $found {
            if {[dict exists $corners $corner]} {
                lappend rows [list [dict get $corners $corner] $pin]
            }
        }
        if {[llength $rows] == 0} continue
        set rows [lsort -real -index 0 $rows]
        set worst 0.0
        set count 0
        foreach row $rows {
            set offset [expr {[lindex $row 0] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $bound} {
                incr count
            }
        }
        incr over $count
        puts $channel [format "%-8s %-5s mean %.3f ns, %d port registers, %.3f to %.3f ns, worst offset %+.3f ns, %d over %.3f ns" \
            $clock $corner $mean [llength $rows] [lindex $rows 0 0] [lindex $rows end 0] $worst $count $bound]
        foreach row $rows {
            puts $channel [format "    %.3f %+.3f %s" [lindex $row 0] [expr {[lindex $row 0] - $mean}] [lindex $row 1]]
        }
    }
    return $over
}

# Clocks that reach registers, by name
proc register_clocks {} {
    set names {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        lappend names [sta::get_name $clock]
    }
    return $names
}
