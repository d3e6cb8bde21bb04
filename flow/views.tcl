# Abstract and timing model of the placed partition, one corner a session
source [file dirname [info script]]/setup.tcl

read_db $out/place.odb
source $platform/setRC.tcl

# The model is written without driving cells on the ports, which it would
# otherwise count into every arc.
set ::ddc_view 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ddc_lane_$corner -cell_name ddc_lane $out/views/ddc_lane_$corner.lib

# Physical abstract
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/ddc_lane.lef
}
