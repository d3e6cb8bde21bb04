# Global placement of the standard cells around the fixed SRAMs
source [file dirname [info script]]/setup.tcl

read_db $out/pdn.odb
source $platform/setRC.tcl
read_sdc $::env(SDC)

# Tie cells
# Synthesis leaves one tie cell of each kind. They are split so that no tie
# drives more than eight pins and each sits near its loads.
repair_tie_fanout -separation 2 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 -max_fanout 8 sg13g2_tiehi/L_HI

# Placement
# The pins are fixed by the floorplan. A density a little above the target
# utilisation leaves the placer room to spread cells near the SRAM pins.
global_placement -skip_io -density 0.62 -timing_driven -routability_driven
global_connect

report_design_area

write_db $out/global_place.odb
