# Static IR drop of one level per rail, with OpenROAD's own power at the typical corner
# Run by scripts/ir_drop.sh. LANE_POWER (W) gives each partition's power at the top.
set ::env(CORNERS) typ
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
    puts "note: $design power from placement estimates, not extracted parasitics"
}

# The partitions are abstracts at the top, so each draws the partition's
# own power through its supply pins.
if {$design eq "ddc_top"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ddc_lane"} {
            set_pdnsim_inst_power -inst [$inst getName] -power $::env(LANE_POWER)
        }
    }
}
set supply 1.2
tee -quiet -variable power_text {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total
puts "power $design $total W"

# Worst drop per rail
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set options {}
    if {[info exists ::env(VSRC_$net)]} {
        set options [list -vsrc $::env(VSRC_$net)]
    }
    tee -quiet -variable text [list analyze_power_grid -net $net {*}$options]
    if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $text -> drop]} {
        puts "FAIL  $design $net: no drop in the report"
        puts $text
        continue
    }
    set grid_power unknown
    regexp -line {^Total power\s*:\s*(\S+) W} $text -> grid_power
    puts [format "drop %s %s %.3f mV %.3f %% at %s W" $design $net [expr {$drop * 1000}] [expr {100.0 * $drop / $supply}] $grid_power]
}
puts "ir done"
