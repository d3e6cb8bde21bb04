# Clock tree, timing repair on the built tree and legalisation
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_group.tcl
source [file dirname [info script]]/repair_design.tcl

read_db $out/place.odb
source $platform/setRC.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]

# sg13g2_buf_1 stays out of this repair as out of placement's (see the
# electrical repair in flow/place.tcl): rerouted, its repeaters on the top's
# long nets drove up to 1,128 fF and missed by 9.18 ns (route-4).
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most eight sinks and the tree uses the plain buffers (there are
# no clock buffers in the kit), with a buffer every 200 um on the root
# wires, which took 0.19 ns off the partition's core_clk insertion against
# buf_4 and 100 um. The top's tree takes the two largest. Given both, the
# builder took sg13g2_buf_16 for 1,392 of the partition's 1,406 tree
# buffers (63,141 um2, route-17), and the partition's tree is built from
# sg13g2_buf_8 alone: on route-17's placement that took 31,000 um2 off
# the partition's cells, with core_clk setup +0.03 ns against +0.02 ns and
# skew 0.33 ns against 0.19 ns at the slow corner after the tree.
if {$design eq "ddc_lane"} {
    set clock_buffers {sg13g2_buf_8}
    set root_buffer sg13g2_buf_8
} else {
    set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
    set root_buffer sg13g2_buf_16
}
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 200 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets

# Fanout limit on the tree
# On small gated nets whose sinks are spread out the builder can leave a
# root that drives more than eight leaf buffers. Such loads are split by
# position into groups of eight, each behind a buffer of the driver's
# size placed at the group's centre.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set keyed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend keyed [list $x $y $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        clock_group_buffer $block $net $master [$net getName]_split_$group $members
    }
    incr split
}
puts "cts: $split clock nets split to the fanout limit"
if {$design eq "ddc_top"} {
    source [file dirname [info script]]/clock_span.tcl
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement {1000 500}

# Early branch for the deframer link
# The top's output registers of the deframer link launch late enough on a
# balanced tree to leave almost nothing of their 5 ns inside the block. They
# are moved onto a branch of their own, tapped from the tree where the
# clock arrives early enough for an insertion of about 4.2 ns.
if {$design eq "ddc_top"} {
    source [file dirname [info script]]/early_branch.tcl
    source [file dirname [info script]]/gate_balance.tcl
}

# Constraints on the built tree
# Port delays count from the mean clock arrival, which exists only now, so
# the SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
# Setup repair takes the worst tenth of the failing endpoints. Beyond that
# the misses are bounds on crossings and resets, where more passes only
# cost hours.
repair_design
repair_timing -setup -repair_tns 10 -max_passes 10
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
detailed_placement -max_displacement {1000 500}
optimize_mirroring
check_placement -verbose
global_connect

# Clock reports
# Insertion and skew per clock and corner over the register clock pins, as
# the sign-off port budgets see them. Partition pins at the top are left
# out here and shown by report_clock_latency with their internal latency.
estimate_parasitics -placement
set report [open $out/cts_clocks.txt w]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend times $corner [expr {$time * 1e9}]
        }
    }
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%-10s %-5s sinks %5d insertion min %.3f mean %.3f max %.3f skew %.3f" \
            $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
close $report
puts [read [open $out/cts_clocks.txt]]
tee -file $out/cts_latency.txt {report_clock_latency -include_internal_latency}
report_clock_skew

source [file dirname [info script]]/timing_summary.tcl
timing_summary $out/cts_timing.txt

write_db $out/cts.odb
