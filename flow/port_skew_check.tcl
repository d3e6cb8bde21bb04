# Port skew of the final top, one corner and mode a session
#
# Reads the final database and the corner's extraction, and fails when a
# register on a port path lies further from its clock's mean arrival than
# the sign-off bound (flow/port_skew.tcl). Sign-off measures one corner a
# session, as here. Written to final_port_skew_MODE_CORNER.txt.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/port_skew.tcl

if {[llength $corners] != 1} {
    error "port_skew_check: one corner a session, CORNERS holds $corners"
}
set corner [lindex $corners 0]
read_db $out/final.odb
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
if {$mode eq "shift"} {
    read_sdc [file rootname $::env(SDC)]_shift.sdc
}
set_propagated_clock [all_clocks]
read_spef -corner $corner $out/${design}_$corner.spef

set names [port_registers]
if {[llength $names] == 0} {
    error "port_skew_check: no register on a port path"
}
set file $out/final_port_skew_${mode}_$corner.txt
set channel [open $file w]
set over 0
set measured 0
foreach clock_name [register_clocks] {
    lassign [measure_ports $clock_name $names] found means
    if {[dict size $found] == 0} continue
    incr measured [dict size $found]
    incr over [report_ports $channel $clock_name $found $means [port_skew_limit $clock_name]]
}
close $channel
puts [exec grep -v "^    " $file]
if {$measured == 0} {
    error "port_skew_check: no port register measured at $corner"
}
if {$over > 0} {
    error "port_skew_check: $over port registers over the bound at $mode, $corner (see $file)"
}
puts "port_skew_check: $measured port registers within the bound at $mode, $corner"
