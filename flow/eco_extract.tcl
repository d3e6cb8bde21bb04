# Parasitics of the routed level per corner, for the timing ECO
source [file dirname [info script]]/setup.tcl

# The timing ECO takes the routed database, and the partition's SRAM slew
# stage the ECO's (EXTRACT_FROM=eco, written to eco_slew/).
set extract_from route
set folder eco
if {[info exists ::env(EXTRACT_FROM)]} {
    set extract_from $::env(EXTRACT_FROM)
    set folder eco_slew
}
# The top's second ECO pass names its own folder (EXTRACT_DIR).
if {[info exists ::env(EXTRACT_DIR)]} {
    set folder $::env(EXTRACT_DIR)
}
read_db $out/$extract_from.odb
source $platform/setRC.tcl

# Scaled per corner as in the finish stage, from one extraction
file mkdir $out/$folder
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $out/$folder/$corner.spef
}
