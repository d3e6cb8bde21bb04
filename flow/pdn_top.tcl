# Top power grid
source [file dirname [info script]]/setup.tcl

read_db $out/floorplan.odb
source $platform/setRC.tcl

# Supply nets
# The SRAMs' array supply VDDARRAY! is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# Metal1 rails, TopMetal1 straps over the top's own cells and TopMetal2
# straps over the whole die, which are the top's supply pins. The
# partitions and the keep-out block TopMetal1, so those straps stop at
# their edges.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -spacing 4.0 -pitch 45.6 -offset 12.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Partitions
# Each partition's supply pins are its TopMetal1 straps, joined from the
# TopMetal2 straps above.
define_pdn_grid -name lane_grid -voltage_domains CORE -macro -cells ddc_lane
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 stripes cross the upright Metal4 supply pins of every SRAM and
# join the TopMetal1 straps above. A pair every 24 um leaves four fifths of
# Metal5 over the SRAMs to signals, the only layer below TopMetal1 that can
# cross them east to west.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
