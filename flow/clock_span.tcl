# Long clock leaves, split by place (sourced by cts.tcl at the top)
#
# The tree builder splits a leaf by its count of sinks, not by their
# spread. A clock gate with only a few registers gets one leaf net however
# far apart they lie: in route-8 the gate of partition 3's register arbiter
# drove 8 registers from y = 400 to 1,489 um through one net of 1,166 um
# half-perimeter, whose 792 ps of clock slew at the typical corner broke
# the 150 ps limit and left a hold miss at its far end.
#
# Each clock net whose loads are all register clock pins and whose loads
# span more than span_limit (half-perimeter) is split: its loads are taken
# in order along the longer side of their box and cut into groups no
# longer than group_limit, and every group gets a buffer of the net's own
# driver type at its centre. A net whose loads form one group is left
# alone. Nets that feed clock gates, tree buffers, SRAMs or partitions are
# not touched: a first version that split those too split four of the
# top's trunk leaves of about 1,900 um and left the gate balancing to work
# through more than 90 gates. A tree load cell (clkload*, which the tree
# builder hangs on a leaf to balance it) is no sink and stays on the net:
# route-9 left the gated leaf clknet_4_7__leaf__100220_ of the write
# arbiter, which carries one, whole, and its 346 ps of clock slew at the
# typical corner broke the 150 ps limit on 4 registers. Its registers lie
# within 135 um of each other, but its driver stands 212 um (Manhattan)
# from their centre, north of the descriptor SRAM while they lie south of
# it, and the route around the SRAM is longer still. So a net whose loads
# form one group but whose driver stands more than driver_limit from their
# centre gets one buffer at that centre.
set span_limit 400.0
set group_limit 150.0
set driver_limit 180.0

proc clock_span_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set span_split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} continue
        lappend loads $iterm
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match *lgcp* [$master getName]]} {
            incr others
        }
    }
    if {$driver eq "" || [llength $loads] < 2 || $others != 0} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$driver_master getName]]} continue

    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [clock_span_um [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [clock_span_um [expr {[lindex $ys end] - [lindex $ys 0]}]]
    set far 0
    if {$width + $height <= $span_limit} {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [clock_span_um [expr {abs($dx - $sum_x / [llength $loads]) + abs($dy - $sum_y / [llength $loads])}]]
        if {$distance <= $driver_limit} continue
        set far 1
    }
    set axis [expr {$width >= $height ? 0 : 1}]

    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend keyed [list $x $y $load]
    }
    set keyed [lsort -integer -index $axis $keyed]
    set groups {}
    set group {}
    set start ""
    foreach member $keyed {
        set position [lindex $member $axis]
        if {$start ne "" && [clock_span_um [expr {$position - $start}]] > $group_limit} {
            lappend groups $group
            set group {}
            set start ""
        }
        if {$start eq ""} {
            set start $position
        }
        lappend group $member
    }
    lappend groups $group
    if {[llength $groups] < 2 && !$far} continue

    set index 0
    foreach members $groups {
        clock_group_buffer $block $net $driver_master [$net getName]_span_$index $members
        incr index
    }
    if {$far} {
        puts [format "cts: %s gets a buffer at its loads, %.0f um from its driver" [$net getName] $distance]
    } else {
        puts [format "cts: %s split into %d groups (%.0f um)" [$net getName] [llength $groups] [expr {$width + $height}]]
    }
    incr span_split
}
puts "cts: $span_split long or distant clock nets split by place"

# Far registers on tree nets
# The nets above that also feed tree buffers can carry a register far
# from the rest. In route-18 the builder hung u_pool7.write_q, beside
# bank 7, on a net of the register tree 770 um away from its driver and
# other loads, and its clock pin saw 275 ps of slew at the typical corner
# against 150 ps. Each register clock pin more than far_limit (Manhattan)
# from the driver of such a net gets a buffer of the driver's type at its
# place. Partitions and SRAMs are left to the tree: a partition's place is
# its corner, not its clock pin.
set far_limit 400.0
set far_moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
            lappend registers $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
    }
    if {$driver eq "" || $buffers == 0} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$driver_master getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set index 0
    foreach register $registers {
        lassign [[$register getInst] getLocation] x y
        set distance [clock_span_um [expr {abs($x - $dx) + abs($y - $dy)}]]
        if {$distance <= $far_limit} continue
        clock_group_buffer $block $net $driver_master [$net getName]_far_$index [list [list $x $y $register]]
        puts [format "cts: %s on %s gets a buffer at its place, %.0f um from the driver" \
            [[$register getInst] getName] [$net getName] $distance]
        incr index
        incr far_moved
    }
}
puts "cts: $far_moved far registers on tree nets behind buffers of their own"
