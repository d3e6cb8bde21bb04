# Timing model and abstract of the routed top for the hand-off, one corner a session
# The partition's views come from flow/views.tcl. The top's are written
# the same way, into the hand-off folder rather than beside the database.
source [file dirname [info script]]/setup.tcl

read_db $out/final.odb
set corner [lindex $corners 0]
set ::ddc_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/${design}_$corner.spef

set view_dir $::env(VIEW_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Physical abstract
# The abstract obstructs every layer over the whole die, the keep-out too,
# since the keep-out's routing blockages count as occupied. The chip puts
# its process monitor there, so the keep-out (the placement blockage less
# its 10 um halo) is cut out of each layer's obstruction again.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} {
        error "handoff: [llength $blockages] placement blockages, not the keep-out's one"
    }
    set box [[lindex $blockages 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set halo 10.0
    set keepout_x [expr {[$box xMin] / double($dbu) + $halo}]
    set keepout_y [expr {[$box yMin] / double($dbu) + $halo}]

    write_abstract_lef -bloat_occupied_layers $view_dir/$design.full.lef
    set file [open $view_dir/$design.full.lef]
    set text [read $file]
    close $file
    set cut [regsub -all {RECT\s+0 0 ([0-9.]+) ([0-9.]+) ;} $text \
        "RECT 0 0 \\1 $keepout_y ;\n     RECT 0 $keepout_y $keepout_x \\2 ;" text]
    if {$cut == 0} {
        error "handoff: no whole-die obstruction in the abstract"
    }
    set file [open $view_dir/$design.lef w]
    puts -nonewline $file $text
    close $file
    file delete $view_dir/$design.full.lef
    puts "handoff: keep-out from ($keepout_x, $keepout_y) um left open on $cut layers"
}
