# Electrical repair with the top's scan_mode net in view
#
# The flow's SDC holds scan_mode at 0 by case analysis, and a net under
# case analysis has no slew or load for the repair to see. At the top this
# net runs from its port to all four partitions and the reset bypass
# gates: in route-8 one sg13g2_buf_2 drove 2,344 um of it to 13 loads, at
# 4.48 ns of slew against 2.51 ns in sign-off. The top's repair therefore
# runs with scan_mode free, and the case analysis is set again after it.
# The partition's scan_mode net is short and its repair stays as it was.
proc repair_design_free_scan_mode {args} {
    if {$::env(DESIGN) eq "ddc_top"} {
        unset_case_analysis [get_ports scan_mode]
        repair_design {*}$args
        set_case_analysis 0 [get_ports scan_mode]
    } else {
        repair_design {*}$args
    }
}

# Rebuffer chains
# Setup repair can string rebuffer cells in series, one more each pass, on
# a net that it then fails to mend: in route-18's top, 22 sg13g2_buf_2 in a
# row (2.6 ns) ahead of probe_half_need[0] set the worst path from
# placement to sign-off. A series of three or more, each driving only the
# next, is removed after each setup repair.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next_of [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]] > 0} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} continue
        dict set next_of [$inst getName] [[lindex $loads 0] getName]
        dict set has_previous [[lindex $loads 0] getName] 1
    }
    set names {}
    set chains 0
    dict for {first second} $next_of {
        if {[dict exists $has_previous $first]} continue
        set chain [list $first]
        while {[dict exists $next_of [lindex $chain end]]} {
            lappend chain [dict get $next_of [lindex $chain end]]
        }
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
            incr chains
        }
    }
    puts "rebuffer chains: $chains removed, [llength $names] buffers"
    if {[llength $names] > 0} {
        remove_buffers {*}[get_cells $names]
    }
}
