# Constraints of one mode of a routed level, written out for the hand-off
source [file dirname [info script]]/setup.tcl

# Port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival). With every corner's parasitics loaded, the chosen
# register is the one nearest the mean at all of them, and the written
# file names it as each delay's reference pin.
read_db $out/final.odb
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}
read_sdc $::env(SDC)
if {$mode eq "shift"} {
    read_sdc [file rootname $::env(SDC)]_shift.sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
