# core_clk insertion at each group of sinks, ddc_top flat with its partitions
# Run in sta with the environment of scripts/sta_load.tcl (STA_LEVEL=ddc_top), one corner a session.
source [file dirname [info script]]/sta_load.tcl
sta::worst_slack_cmd max
# Path searches between core_clk and reg_clk warn that the two have no common period.
suppress_msg 1010

# Groups
# The deframer link's registers are those that drive a dfr_* output or
# take dfr_ready. SRAM clock pins count with the top's SRAMs or with their
# partition. Each sink's insertion is the late arrival of core_clk's
# rising edge, from the edge at the port.
set link_ends {}
foreach port [get_ports -filter "direction == output" dfr_*] {
    foreach path [find_timing_paths -to $port -path_delay max] {
        lappend link_ends [get_property $path startpoint]
    }
}
foreach path [find_timing_paths -from [get_ports dfr_ready] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    lappend link_ends [get_property $path endpoint]
}
set link_registers {}
foreach pin $link_ends {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
        dict set link_registers [get_full_name $clock_pin] 1
    }
}
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
set groups {}
dict for {name pin} $sinks {
    if {[dict exists $link_registers $name]} {
        set group "deframer link registers"
    } elseif {[regexp {^(u_lane\d)/} $name -> partition]} {
        set group "partition $partition"
    } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set group "top SRAMs"
    } else {
        set group "top registers"
    }
    set late ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {[lindex $key 0] eq "core_clk" && [lindex $key 2] eq "rise"} {
            set time [expr {$time * 1e9}]
            if {$late eq "" || $time > $late} {
                set late $time
            }
        }
    }
    if {$late eq ""} continue
    dict lappend groups $group [list $late $name]
}

# Insertion
puts [format "%-26s %6s %8s %8s %8s  %s" group sinks earliest mean latest "latest sink"]
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real -index 0 [dict get $groups $group]]
    set times [lmap value $values {lindex $value 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-26s %6d %8.3f %8.3f %8.3f  %s" $group [llength $times] [lindex $times 0] $mean [lindex $times end] [lindex $values end 1]]
}
puts "sta done"
