# Timing of the routed level from its extracted parasitics, one mode a session
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing_summary.tcl

read_db $out/final.odb
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
if {$mode eq "shift"} {
    read_sdc [file rootname $::env(SDC)]_shift.sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}

timing_summary $out/final_timing_$mode.txt {max slow min slow max fast min fast}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out/final_setup_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out/final_hold_$mode.txt
tee -file $out/final_latency_$mode.txt {report_clock_latency -include_internal_latency}
