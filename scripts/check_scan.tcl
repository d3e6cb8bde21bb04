# Scan chain check of a placed level: ports, clocks, ends and lengths
# CHECK_DB names the database; DESIGN, OUT and SDC are set as for the flow.
set database $::env(CHECK_DB)
source [file dirname [info script]]/../flow/setup.tcl
read_db $database
source $platform/setRC.tcl
read_sdc $::env(SDC)

set passed 0
set failed 0
proc result {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $item: $detail"
    } else {
        incr ::failed
        puts "FAIL  $item: $detail"
    }
}

set block [ord::get_db_block]

# Chain ports and their clocks, as the interface assigns them. At the top,
# the partitions' chains pass through the top's ports and are traced inside
# the partitions' own runs.
if {$design eq "ddc_lane"} {
    set chain_clocks {0 lane_clk 1 core_clk}
    set through {}
} else {
    set chain_clocks {8 core_clk 9 core_clk 10 reg_clk}
    set through {0 {0 0} 1 {0 1} 2 {1 0} 3 {1 1} 4 {2 0} 5 {2 1} 6 {3 0} 7 {3 1}}
}

set clock_of {}
foreach clock [dict values $chain_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Repair may have put buffers between a flop's output and the next scan
# data pin, or the scan output, beside the functional loads. Both searches
# below follow every buffer tree from the net.
proc buffer_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 4096} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

# The scan flop whose scan data pin the net reaches.
proc next_flop {net} {
    foreach branch [buffer_tree $net] {
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# Whether the net reaches a port or an instance pin (INSTANCE/PIN).
proc reaches {net target} {
    foreach branch [buffer_tree $net] {
        foreach bterm [$branch getBTerms] {
            if {[$bterm getName] eq $target} {
                return 1
            }
        }
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $target} {
                return 1
            }
        }
    }
    return 0
}

# Chains
set in_chain {}
set lengths {}
dict for {bit clock} $chain_clocks {
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        result 0 "chain $bit" "scan_in\[$bit\] missing or unconnected"
        continue
    }
    set flops {}
    set problems {}
    set net [$port getNet]
    while 1 {
        set flop [next_flop $net]
        if {$flop eq ""} break
        if {[dict exists $in_chain [$flop getName]]} {
            lappend problems "loops at [$flop getName]"
            break
        }
        dict set in_chain [$flop getName] $bit
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {[llength $flops] == 0} {
        result 0 "chain $bit" "no flop on scan_in\[$bit\]"
        continue
    }
    set last [lindex $flops end]
    if {![reaches [[$last findITerm Q] getNet] "scan_out\[$bit\]"]} {
        lappend problems "does not reach scan_out\[$bit\]"
    }
    if {[regexp {(^|\.)stage1(\\?\[|$)} [$last getName]]} {
        lappend problems "ends on the synchroniser stage [$last getName]"
    }
    set foreign 0
    foreach flop $flops {
        if {![dict exists $clock_of [$flop getName]] || [dict get $clock_of [$flop getName]] ne $clock} {
            incr foreign
        }
    }
    if {$foreign} {
        lappend problems "$foreign flops not in $clock"
    }
    dict lappend lengths $clock [llength $flops]
    result [expr {[llength $problems] == 0}] "chain $bit" \
        "[llength $flops] flops in $clock[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}

# Every scan flop is on a chain, and its scan enable comes from scan_en.
set scan_en_net [[$block findBTerm scan_en] getNet]
set missing 0
set loose_enable 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {![dict exists $in_chain [$inst getName]]} {
        incr missing
        if {$missing <= 10} {
            puts "      not on a chain: [$inst getName]"
        }
    }
    set enable [[$inst findITerm SCE] getNet]
    set source $enable
    for {set step 0} {$step < 64 && $source ne "NULL" && $source ne $scan_en_net} {incr step} {
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
    }
    if {$source ne $scan_en_net} {
        incr loose_enable
    }
}
result [expr {$missing == 0}] coverage "$missing scan flops on no chain, [dict size $in_chain] on chains"
result [expr {$loose_enable == 0}] scan_enable "$loose_enable scan flops whose SCE is not driven from scan_en"

# Chains of one clock are balanced to within one flop.
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result [expr {$spread <= 1}] "balance $clock" "lengths $counts"
}

# Partition chains at the top pass from each top port to its partition.
dict for {bit target} $through {
    lassign $target lane chain
    set partition ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ddc_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index] && $index == $lane} {
            set partition $inst
        }
    }
    if {$partition eq ""} {
        result 0 "through $bit" "no partition $lane"
        continue
    }
    set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set out_pin [$partition findITerm "scan_out\[$chain\]"]
    set ok [expr {[reaches $in_net "[$partition getName]/scan_in\[$chain\]"] && [reaches [$out_pin getNet] "scan_out\[$bit\]"]}]
    result $ok "through $bit" "lane $lane chain $chain"
}

puts "check_scan $design: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
