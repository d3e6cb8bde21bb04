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
