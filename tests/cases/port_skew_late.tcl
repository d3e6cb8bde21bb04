# A bad input for the top's port skew check (flow/port_skew_check.tcl)
#
# Reads a final top database from IN_DIR and hangs the tree buffer that
# clocks u_aligner.u_skid.dfr_group[0] one level lower, below a sibling
# buffer, which delays the deframer link's far registers by a buffer
# stage. Writes final.odb to OUT_DIR; with the input's SPEF copied beside
# it, 'make port_skew_check TOP_DIR=OUT_DIR' must fail.
source [file dirname [info script]]/../../flow/setup.tcl
read_db $::env(IN_DIR)/final.odb
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "port_skew_late: [$net getName] has no driver"
}

set register [$block findInst {u_aligner.u_skid.dfr_group\[0\]$_DFFE_PN0P_}]
if {$register eq "NULL"} {
    error "port_skew_late: no dfr_group\[0\] register"
}
set leaf [driver_of [[$register findITerm CLK] getNet]]
set input [$leaf findITerm A]
set above [$input getNet]
set sibling ""
foreach iterm [$above getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $leaf} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set sibling $inst
        break
    }
}
if {$sibling eq ""} {
    error "port_skew_late: [$leaf getName] has no sibling buffer"
}
$input disconnect
$input connect [[$sibling findITerm X] getNet]
puts "port_skew_late: [$leaf getName] hung below [$sibling getName]"
write_db $::env(OUT_DIR)/final.odb
