# Scan chains, electrical repair and detailed placement
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair_design.tcl

read_db $out/global_place.odb
source $platform/setRC.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Scan chains
# Chains never mix clocks. The partition has one chain per clock, and the
# top splits its core domain into two chains of equal length. The new
# chain ports are moved onto the RTL's scan ports by clock afterwards,
# because the tool numbers chains in its own order.
if {$design eq "ddc_lane"} {
    set chain_ports {lane_clk {0} core_clk {1}}
} else {
    set chain_ports {core_clk {8 9} reg_clk {10}}
}
set longest 1
dict for {clock bits} $chain_ports {
    set flops [llength [all_registers -clock $clock -edge_triggered -cells]]
    set longest [expr {max($longest, int(ceil(double($flops) / [llength $bits])))}]
}
set_dft_config -max_length $longest -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "dft_scan_in_{}" \
    -scan_out_name_pattern "dft_scan_out_{}"
tee -quiet -file $out/scan_plan.txt {report_dft_plan -verbose}
execute_dft_plan

# Chain ports
# Each chain is traced from its new input through the scan data pins
# (SCD). Its first flop's clock picks the RTL port, and whatever drove the
# RTL's scan output before (a tie or a feed-through buffer) is dropped. A
# buffer drives each scan output, since a chain may end on a flop that also
# drives a functional port.
proc chain_flops {net} {
    set flops {}
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

# A chain must not end on a synchroniser's first stage, whose output may be
# metastable. Both synchroniser wrappers name that stage stage1, which
# synthesis may follow with a bit index or with its cell type
# (stage1$_DFF_PN0_). If the chain ends there, its last other flop is
# moved to the end.
proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\\\[|\$|$)} [$inst getName]]
}

set clock_of {}
dict for {name bits} $chain_ports {
    foreach cell [all_registers -clock $name -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $name
    }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set used {}
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^dft_scan_in_(\d+)$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
foreach chain [lsort -integer $chains] {
    set bterm [$block findBTerm dft_scan_in_$chain]
    set in_net [$bterm getNet]
    set flops [chain_flops $in_net]

    if {[first_stage [lindex $flops end]]} {
        set index [llength $flops]
        while {$index > 0 && [first_stage [lindex $flops [expr {$index - 1}]]]} {
            incr index -1
        }
        if {$index == 0} {
            error "place: chain $chain holds only synchroniser first stages"
        }
        set moved [lindex $flops [expr {$index - 1}]]
        set before [expr {$index >= 2 ? [[[lindex $flops [expr {$index - 2}]] findITerm Q] getNet] : $in_net}]
        set after_si [[lindex $flops $index] findITerm SCD]
        set last_q [[[lindex $flops end] findITerm Q] getNet]
        set moved_si [$moved findITerm SCD]
        $after_si disconnect
        $after_si connect $before
        $moved_si disconnect
        $moved_si connect $last_q
        set flops [chain_flops $in_net]
        puts "place: chain $chain ended on a synchroniser, [$moved getName] moved to its end"
    }
    set last [lindex $flops end]
    set out_net [[$last findITerm Q] getNet]

    set first [lindex $flops 0]
    if {![dict exists $clock_of [$first getName]]} {
        error "place: chain $chain starts at [$first getName], whose clock has no scan port"
    }
    set clock [dict get $clock_of [$first getName]]
    set bit ""
    foreach candidate [dict get $chain_ports $clock] {
        if {$candidate ni $used} {
            set bit $candidate
            break
        }
    }
    if {$bit eq ""} {
        error "place: more chains in $clock than scan ports"
    }
    lappend used $bit
    set rtl_in [$block findBTerm "scan_in\[$bit\]"]
    set rtl_out [$block findBTerm "scan_out\[$bit\]"]

    # Old scan output
    set old_out [$rtl_out getNet]
    $rtl_out disconnect
    if {$old_out ne "NULL" && [llength [$old_out getBTerms]] == 0} {
        foreach iterm [$old_out getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_out getITerms]] == 0} {
            odb::dbNet_destroy $old_out
        }
    }

    # Chain input
    set old_in [$rtl_in getNet]
    if {$old_in eq "NULL"} {
        $bterm disconnect
        $rtl_in connect $in_net
    } else {
        foreach iterm [$in_net getITerms] {
            $iterm disconnect
            $iterm connect $old_in
        }
        $bterm disconnect
        odb::dbNet_destroy $in_net
    }
    odb::dbBTerm_destroy $bterm

    # Chain output
    set dft_out [$block findBTerm dft_scan_out_$chain]
    if {$dft_out ne "NULL"} {
        $dft_out disconnect
        odb::dbBTerm_destroy $dft_out
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
    set port_net [odb::dbNet_create $block scan_out_port_$bit]
    [$buffer findITerm A] connect $out_net
    [$buffer findITerm X] connect $port_net
    $rtl_out connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The database's chain record still names the removed ports, which
    # write_def cannot follow.
    foreach record [[$block getDft] getScanChains] {
        if {[$record getName] eq "chain_$chain"} {
            $record setScanIn $rtl_in
            $record setScanOut $rtl_out
        }
    }
    puts "place: chain $chain ($clock, [llength $flops] flops) on scan_in\[$bit\] and scan_out\[$bit\]"
}
global_connect
dict for {clock bits} $chain_ports {
    foreach bit $bits {
        if {$bit ni $used} {
            error "place: scan port $bit of $clock has no chain"
        }
    }
}

# Clock gate test enables
# Synthesis ties SCE of the inferred gates low. Every gate's SCE is moved
# onto scan_en here, so that shift mode holds all gates open, and a tie
# left without loads is removed.
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    error "place: no scan_en net for the clock gates"
}
set scan_en_net [$scan_en_port getNet]
set old_enables {}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set old_net [$enable getNet]
    if {$old_net eq $scan_en_net} {
        incr gates
        continue
    }
    if {$old_net ne "NULL" && $old_net ni $old_enables} {
        lappend old_enables $old_net
    }
    $enable disconnect
    $enable connect $scan_en_net
    incr gates
}
foreach net $old_enables {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "place: $gates clock gates enabled by scan_en"

# Port buffers
# Every port that switches gets a buffer of its own beside it, so that the
# level's boundary timing does not hang on the logic behind it. Clock
# ports are left to the tree. scan_mode, which the flow's SDC holds by case
# analysis, is skipped by buffer_ports and gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode_loads {}
foreach iterm [$scan_mode_net getITerms] {
    lappend scan_mode_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
if {[llength $scan_mode_loads] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $scan_mode_loads] \
        -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
}

# Electrical repair
# Slew, capacitance and the fanout limit of 8, after the chains so that the
# scan enable and the chain nets are buffered too.
# At the top, nets such as the core reset, scan_en and the bank selects
# span the die, and the repair strung sg13g2_buf_1 chains of about 1 ns a
# stage on them (recovery -0.80 ns, core_clk -0.94 ns after the tree,
# route-1). In the partition, the assembler's select nets took chains of
# four sg13g2_buf_1 at 0.35 to 0.41 ns each, on the path that missed by
# 0.06 ns after the ECO (route-4). Both levels build these trees from
# buf_2 and larger.
set_dont_use [get_lib_cells */sg13g2_buf_1]
estimate_parasitics -placement
repair_design_free_scan_mode

# Legal placement
# The global placer can leave a cell beside a macro far from any free row
# (at the top, between the north pair and the keep-out), so the search
# reaches further than the default.
detailed_placement -max_displacement {1000 500}

# Setup repair
# Gate sizing and buffering on the slowest core_clk paths, with the wire
# loads of the legal placement. The clock tree is not built yet, so clocks
# are ideal here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
tee -file $out/place_area.txt {report_design_area}

# Slack per path group
# Setup at the slow corner and hold at the fast one, from every endpoint of
# each path group (one per clock, the crossings and the resets).
set report [open $out/place_timing.txt w]
foreach group [sta::path_group_names] {
    foreach {side corner} {max slow min fast} {
        if {$corner ni $corners} continue
        tee -quiet -variable text [list report_checks -path_delay $side -corner $corner -path_group [list $group] \
            -format end -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach line [split $text "\n"] {
            if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$worst eq ""} continue
        puts $report [format "%-12s %-5s %-4s wns %s tns %.3f" [string map {" " _} $group] $check $corner $worst $total]
    }
}
close $report
puts [read [open $out/place_timing.txt]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/place_setup.txt
report_checks -path_delay min -group_path_count 3 > $out/place_hold.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $out/place.odb
write_verilog $out/place.v
