# Delay for gated branches that the tree builder left early
# Sourced by the clock tree step at the top, after the tree is built. The
# builder balances a clock gate's subtree against the free tree only
# coarsely, and route-4 had pool 7's gated write and read registers at
# 3.39 ns against 4.45 ns for the latest top register (skew 1.10 ns across
# the hierarchy against 0.80). Buffers go in ahead of such a gate's clock
# pin until its earliest register is within the window of the latest one,
# without moving its own latest register past that.
set balance_window 0.70
set balance_master [[ord::get_db] findMaster sg13g2_buf_8]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[clock_loads $next]
            }
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

proc arrival_range {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property [get_pins $pin] arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Tree buffers are first put back among the pins they serve.
source [file join [file dirname [info script]] clock_pull.tcl]

# Latest top register
estimate_parasitics -placement
sta::worst_slack_cmd max
set latest 0.0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {[string match *slgcp* $cell] || $cell eq "ddc_lane"} continue
    if {"core_clk" ni [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} continue
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time < 1e6 && $time > $latest} {
        set latest $time
    }
}
set floor [expr {$latest - $balance_window}]
puts [format "gate_balance: latest top register %.3f ns, gated branches raised to %.3f ns" $latest $floor]

# Gates
set delayed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[lmap reaching $clocks {get_full_name $reaching}] ne "core_clk"} continue
    set sinks [clock_loads $gated]
    lassign [arrival_range $sinks] low high
    if {$low eq "" || $low >= $floor} continue
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set start_low $low
    set added 0
    while {$low < $floor && $added < 16} {
        # A net and a cell of one name make the netlist and SPEF ambiguous,
        # and sign-off then finds no parasitics on the net (route-5).
        set buffer [odb::dbInst_create $block $balance_master [$inst getName]_balance_${added}_buffer]
        set net [odb::dbNet_create $block [$inst getName]_balance_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm X] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics -placement
        lassign [arrival_range $sinks] new_low new_high
        # A buffer that would carry the gate's own latest register past the
        # latest top register is taken out again.
        if {$new_high > $latest} {
            set input [[$buffer findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr added -1
            estimate_parasitics -placement
            break
        }
        set low $new_low
        set high $new_high
    }
    incr delayed $added
    puts [format "gate_balance: %s, %d registers, earliest %.3f to %.3f ns, latest %.3f ns, %d buffers" \
        [$inst getName] [llength $sinks] $start_low $low $high $added]
}
puts "gate_balance: $delayed buffers ahead of clock gates"

# Partition clock ports
# Each partition's core_clk port is delayed the same way, so that its own
# registers land in the top registers' window: their arrival is the port's
# arrival plus the partition's internal insertion, which its slow Liberty
# view gives as min and max clock tree paths. With no delay, partition 2's
# earliest register led the top's by 0.13 ns after the tree and by 1.7 ns
# after routing (route-11).
proc internal_insertion {lib_path} {
    set text [read [open $lib_path]]
    set start [string first "pin(\"core_clk\")" $text]
    if {$start < 0} {
        error "gate_balance: no core_clk pin in $lib_path"
    }
    set insertion {}
    foreach kind {min max} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
        if {![regexp -start $start $pattern $text -> value]} {
            error "gate_balance: no $kind clock tree path on core_clk in $lib_path"
        }
        lappend insertion $value
    }
    return $insertion
}

lassign [internal_insertion $::env(LANE_VIEWS)/ddc_lane_slow.lib] inside_low inside_high
set ported 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddc_lane"} continue
    set clock_pin [$inst findITerm core_clk]
    set pin_name [$inst getName]/core_clk
    set port_arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set start_low [expr {$port_arrival + $inside_low}]
    set low $start_low
    # The buffers go just east of the partition's edge, in the top's rows.
    set pin_box [$clock_pin getBBox]
    set x [expr {[[$inst getBBox] xMax] + round(15.0 * [$block getDbUnitsPerMicron])}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set added 0
    while {$low < $floor && $added < 16} {
        set buffer [odb::dbInst_create $block $balance_master [$inst getName]_port_${added}_buffer]
        set net [odb::dbNet_create $block [$inst getName]_port_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm X] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
        estimate_parasitics -placement
        set port_arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {$port_arrival + $inside_high > $latest} {
            set input [[$buffer findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr added -1
            estimate_parasitics -placement
            set port_arrival [get_property [get_pins $pin_name] arrival_max_rise]
            break
        }
        set low [expr {$port_arrival + $inside_low}]
    }
    incr ported $added
    puts [format "gate_balance: %s, registers from %.3f to %.3f ns, latest %.3f ns, %d buffers" \
        [$inst getName] $start_low [expr {$port_arrival + $inside_low}] [expr {$port_arrival + $inside_high}] $added]
}
puts "gate_balance: $ported buffers ahead of partition clock ports"
