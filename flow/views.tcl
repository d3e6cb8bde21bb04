# Abstract and timing model of the routed partition, one corner a session
source [file dirname [info script]]/setup.tcl

# The top places against views of the partition's clock tree database
# (VIEW_STAGE cts, placement parasitics) and builds its own tree and
# routes against those of the routed one (final, with its SPEF).
set view_stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set view_stage $::env(VIEW_STAGE)
}
set view_dir $out/[expr {$view_stage eq "final" ? "views" : "views_$view_stage"}]
read_db $out/$view_stage.odb

# The model is written without driving cells on the ports, which it would
# otherwise count into every arc. With one corner loaded, the arcs get
# that corner's clock-to-output and not the slow one.
set corner [lindex $corners 0]
set ::ddc_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$view_stage eq "final"} {
    read_spef $out/${design}_$corner.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

write_timing_model -library_name ddc_lane_$corner -cell_name ddc_lane $view_dir/ddc_lane_$corner.lib

# Physical abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/ddc_lane.lef
}
