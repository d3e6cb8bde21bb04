# Early clock branch for the deframer link's output registers
# Sourced by the clock tree step at the top, after the tree is built.
set early_insertion 4.2
set branch_delay 0.6

# Output registers
# Each dfr_* output is traced back through repair buffers to its flop.
set early_flops {}
foreach bterm [$block getBTerms] {
    if {![string match dfr_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            if {$driver ni $early_flops} {
                lappend early_flops $driver
            }
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}

# Late clock arrival at a pin, slow corner, in ns
proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set latest ""
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 1] ne "slow"} continue
        set time [expr {$time * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

set latest 0.0
foreach flop $early_flops {
    set arrival [slow_arrival [$flop getName]/CLK]
    if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
    }
}
puts [format "early_branch: %d deframer output registers, latest clock arrival %.3f ns" [llength $early_flops] $latest]

# Clock gates ahead of the registers
# A gated register can only be tapped below its gate, and in route-13 the
# skid buffer's gate itself passed the clock at 3.92 ns, too late for the
# two levels of a branch. Such a gate is hung from a tree net higher up,
# early enough to bring the latest register to the target, on a net that
# can take one more load within the fanout limit of 8.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set moved_gates {}
foreach flop $early_flops {
    set net [[$flop findITerm CLK] getNet]
    set gate ""
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set gate $inst
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$gate eq "" || $gate in $moved_gates || $latest <= $early_insertion} continue
    lappend moved_gates $gate
    set gate_clock [$gate findITerm CLK]
    set gate_arrival [slow_arrival [$gate getName]/CLK]
    set wanted [expr {$gate_arrival - ($latest - $early_insertion) - 0.05}]
    set net [$gate_clock getNet]
    set target ""
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
        set upstream [clock_driver $net]
        set loads [expr {[llength [$net getITerms]] - ($upstream eq "" ? 0 : 1)}]
        if {$upstream eq ""} break
        set arrival [slow_arrival [[$upstream getInst] getName]/[[$upstream getMTerm] getName]]
        if {$arrival ne "" && $arrival <= $wanted && $loads < 8} {
            set target $net
            break
        }
    }
    if {$target eq ""} {
        puts "early_branch: no earlier tree net for [$gate getName]"
        continue
    }
    $gate_clock disconnect
    $gate_clock connect $target
    estimate_parasitics -placement
    set latest 0.0
    foreach other $early_flops {
        set arrival [slow_arrival [$other getName]/CLK]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    puts [format "early_branch: %s hung from %s, latest clock arrival now %.3f ns" [$gate getName] [$target getName] $latest]
}

if {[llength $early_flops] > 0 && $latest > $early_insertion} {
    # Tap point
    # The tree is followed up from the first register toward the root. The
    # tap is the deepest tree net that the clock reaches early enough for
    # the two new levels, and that can take one more load within the
    # fanout limit of 8.
    set first [lindex $early_flops 0]
    set net [[$first findITerm CLK] getNet]
    set tap ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set loads [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
        if {$driver eq ""} {
            # The clock port itself is the last candidate.
            set tap $net
            break
        }
        set arrival [slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$arrival ne "" && $arrival + $branch_delay <= $early_insertion && $loads < 8} {
            set tap $net
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {$tap eq ""} {
        puts "early_branch: no tap point on the tree, branch not built"
    } else {
        # Branch
        # One driver at the registers' centre feeds leaf buffers of at most
        # eight registers each, grouped along the pin channel by position.
        set root_master [[ord::get_db] findMaster sg13g2_buf_16]
        set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
        set sum_x 0
        set sum_y 0
        set keyed {}
        foreach flop $early_flops {
            lassign [$flop getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend keyed [list $y $x $flop]
        }
        set count [llength $early_flops]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        set driver [odb::dbInst_create $block $root_master early_clock_root]
        set trunk [odb::dbNet_create $block early_clock_trunk]
        $trunk setSigType CLOCK
        [$driver findITerm A] connect $tap
        [$driver findITerm X] connect $trunk
        $driver setLocation $centre_x $centre_y
        $driver setPlacementStatus PLACED

        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
        set leaves [expr {($count + 7) / 8}]
        set per_leaf [expr {($count + $leaves - 1) / $leaves}]
        for {set leaf 0} {$leaf < $leaves} {incr leaf} {
            set group [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
            if {[llength $group] == 0} continue
            set buffer [odb::dbInst_create $block $leaf_master early_clock_leaf_$leaf]
            set leaf_net [odb::dbNet_create $block early_clock_$leaf]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $trunk
            [$buffer findITerm X] connect $leaf_net
            set leaf_x 0
            set leaf_y 0
            foreach entry $group {
                lassign $entry y x flop
                set clock_pin [$flop findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $leaf_net
                incr leaf_x $x
                incr leaf_y $y
            }
            $buffer setLocation [expr {$leaf_x / [llength $group]}] [expr {$leaf_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
        }
        puts "early_branch: $count registers on $leaves leaf buffers, tapped from [$tap getName]"
        global_connect
        detailed_placement -max_displacement {1000 500}
        estimate_parasitics -placement
        set latest 0.0
        foreach flop $early_flops {
            set arrival [slow_arrival [$flop getName]/CLK]
            if {$arrival ne "" && $arrival > $latest} {
                set latest $arrival
            }
        }
        puts [format "early_branch: latest clock arrival now %.3f ns" $latest]
    }
}
