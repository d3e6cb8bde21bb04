# Final database, DEF, netlists and extracted parasitics per corner
source [file dirname [info script]]/setup.tcl

# The top's last routing stage is the last ECO pass after the antenna diodes,
# and the partition's the SRAM slew stage.
set finish_from eco
if {[info exists ::env(FINISH_FROM)]} {
    set finish_from $::env(FINISH_FROM)
}
read_db $out/$finish_from.odb
source $platform/setRC.tcl
global_connect

# Names
# A cell and a net of one name make the written netlist illegal and the
# SPEF ambiguous, and route-5's top had twelve such clock buffers from its
# gate balancing. Such a cell takes a _buffer suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    $inst rename ${name}_buffer
    incr renamed
}
puts "finish: $renamed cells renamed apart from nets"

# Layout views
# These are written ahead of extraction, which drops the router's patches
# from the database.
write_db $out/final.odb
write_def $out/$design.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/${design}_power.v

# Parasitics
# The kit's rules give the nominal corner. Slow takes them 12% higher and
# fast 12% lower, as the sign-off extraction scales capacitance. The design is extracted
# once, because adjust_rc scales from the first extraction and a second
# extraction in the same session comes out scaled wrongly.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $out/${design}_$corner.spef
}
