# Port arcs of a level's timing model against flat timing of its routed netlist
# Run by scripts/view_compare.sh, one session for each side and corner.
set corner $::env(STA_CORNER)
set level $::env(STA_LEVEL)
set side $::env(VIEW_SIDE)

source [file join [file dirname [info script]] sta_liberty.tcl]

# Flat netlists and parasitics
# Each partition instance takes the partition's own SPEF under its path.
if {$side eq "flat"} {
    read_verilog $::env(LANE_NETLIST)
    if {$level eq "ddc_top"} {
        read_verilog $::env(TOP_NETLIST)
    }
    link_design $level
    if {$level eq "ddc_top"} {
        read_spef $::env(TOP_SPEF)
        set partitions [get_cells -filter "ref_name == ddc_lane"]
        if {[llength $partitions] != 4} {
            error "view_compare: [llength $partitions] partition instances, not 4"
        }
        foreach cell $partitions {
            read_spef -path [get_full_name $cell] $::env(LANE_SPEF)
        }
    } else {
        read_spef $::env(LANE_SPEF)
    }
}

# Model in a wrapper
# The wrapper has the level's own ports, taken from its netlist's
# declarations, and one instance of the model.
if {$side eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set netlist [open $::env(NETLIST)]
    set ports {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports $direction $range $name
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    set wrapper $::env(SCRATCH)/${level}_model_$corner.v
    set file [open $wrapper w]
    puts $file "module ${level}_model ([join [lmap {direction range name} $ports {set name}] {, }]);"
    foreach {direction range name} $ports {
        puts $file "  $direction $range $name;"
    }
    puts $file "  $level model ([join [lmap {direction range name} $ports {format .%s(%s) $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${level}_model
}

# Constraints
# Both sides read the constraints that the model was written with: the
# flow's mode, no driving cells, propagated clocks.
set ::ddc_view 1
set ::clock_tree_built 1
read_sdc sdc/$level.sdc
if {$level eq "ddc_top"} {
    read_sdc sdc/ddc_top_flat.sdc
}
set_propagated_clock [all_clocks]
puts "view_compare: $level, $side, $corner corner"

# Arcs
# An input's setup arc is the data delay from the port plus the check's
# margin less the capturing clock's latency, and its hold arc the reverse,
# as write_timing_model builds them. An output's arc is its arrival from
# the launching clock's edge at the port. The worst arc of each port,
# check and clock is kept. An input's worst slack need not be its worst
# arc where a bound ignores the clock latency (resets, scan_en), so the
# worst path to every endpoint is read. Path ends live only until the
# next search, so each is read at once.
proc clock_edge_time {path_end} {
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [[$path_end path] tag] -> clock mark]} {
        error "view_compare: no launching clock in the tag '[[$path_end path] tag]'"
    }
    return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# The model checks an input against every clock at its one pin, so it
# needs more than one path to an endpoint.
set endpoint_paths [expr {$side eq "model" ? 16 : 1}]
set arcs {}
foreach port [all_inputs -no_clocks] {
    foreach {delay check} {max setup min hold} {
        foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count $endpoint_paths] {
            # A bound from the port also ends at pins without a clock (antenna diodes), which no arc has.
            if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} continue
            set start [expr {[get_property [lindex [get_property $path_end points] 0] arrival] * 1e-9}]
            set data [expr {[$path_end data_arrival_time] - $start}]
            set latency [$path_end target_clk_delay]
            set margin [$path_end margin]
            set value [expr {$check eq "setup" ? $data + $margin - $latency : $margin + $latency - $data}]
            set key [list [get_full_name $port] $check [get_name [$path_end target_clk]]]
            if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                dict set arcs $key $value
            }
        }
    }
}
foreach port [all_outputs] {
    foreach {delay check} {max late min early} {
        foreach path_end [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count $endpoint_paths] {
            set value [expr {[$path_end data_arrival_time] - [clock_edge_time $path_end]}]
            set key [list [get_full_name $port] $check [get_name [get_property $path_end startpoint_clock]]]
            set worse [expr {$check eq "late" ? "max" : "min"}]
            if {![dict exists $arcs $key] || $value == [tcl::mathfunc::$worse $value [dict get $arcs $key]]} {
                dict set arcs $key $value
            }
        }
    }
}
if {[dict size $arcs] == 0} {
    puts "FAIL  $level $corner $side: no timed port"
}

# Flat side: the arcs for the model's session
if {$side eq "flat"} {
    set file [open $::env(ARC_FILE) w]
    dict for {key value} $arcs {
        puts $file [list {*}$key $value]
    }
    close $file
    puts "view_compare: [dict size $arcs] arcs of the flat $level written"
    puts "sta done"
    exit
}

# Model side: the comparison
set flat {}
set file [open $::env(ARC_FILE)]
while {[gets $file line] >= 0} {
    lassign $line port check clock value
    dict set flat [list $port $check $clock] $value
}
close $file
if {[dict size $flat] == 0} {
    puts "FAIL  $level $corner: no flat arcs in $::env(ARC_FILE)"
}
set report [open $::env(REPORT) w]
puts $report [format "%-22s %-6s %-10s %9s %9s %9s" port check clock flat model difference]
set largest 0.0
set largest_key ""
set compared 0
set unmatched 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $arcs]]] {
    lassign $key port check clock
    if {![dict exists $flat $key] || ![dict exists $arcs $key]} {
        set only [expr {[dict exists $flat $key] ? "flat" : "model"}]
        puts $report [format "%-22s %-6s %-10s only in the %s timing" $port $check $clock $only]
        incr unmatched
        continue
    }
    set flat_ns [expr {[dict get $flat $key] * 1e9}]
    set model_ns [expr {[dict get $arcs $key] * 1e9}]
    set difference [expr {$model_ns - $flat_ns}]
    incr compared
    puts $report [format "%-22s %-6s %-10s %9.3f %9.3f %9.3f" $port $check $clock $flat_ns $model_ns $difference]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_key $key
    }
}
close $report
if {$unmatched > 0} {
    puts "FAIL  $level $corner: $unmatched arcs in one side only"
}
puts [format "view_compare: %s %s largest difference %.3f ns (model less flat) at %s, %d arcs compared, %d in one side only" \
    $level $corner $largest [join $largest_key] $compared $unmatched]
puts "sta done"
