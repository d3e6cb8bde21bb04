# Tree buffers placed away from their loads
# Sourced by the clock tree step at the top, before the gated branches are
# balanced. Pool 6's clock gate and all its registers lie in the north
# pair's pin channel, but the builder legalised that gate's whole subtree,
# from its root to the leaf buffers, onto the rows south of bank 6. Every
# branch then ran round the bank, where Metal4 and Metal5 are closed, and
# the gated clock took 1.64 ns from the gate (route-5). A tree buffer that
# drives two or more loads and lies more than pull_margin outside their box
# is moved to the box's centre, unless that centre lies on a macro. The
# passes repeat, so a subtree moves from its leaves up. The legalisation
# after the repairs puts each moved buffer on a row.
set pull_margin 50.0

proc pull_on_macro {block x y} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set pull_dbu [expr {round($pull_margin * [$block getDbUnitsPerMicron])}]
set pulled 0
for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    set pull_kept 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set lx [tcl::mathfunc::min {*}$xs]
        set ux [tcl::mathfunc::max {*}$xs]
        set ly [tcl::mathfunc::min {*}$ys]
        set uy [tcl::mathfunc::max {*}$ys]
        lassign [$inst getLocation] x y
        if {$x >= $lx - $pull_dbu && $x <= $ux + $pull_dbu && $y >= $ly - $pull_dbu && $y <= $uy + $pull_dbu} continue
        set cx [expr {($lx + $ux) / 2}]
        set cy [expr {($ly + $uy) / 2}]
        if {[pull_on_macro $block $cx $cy]} {
            incr pull_kept
            continue
        }
        puts [format "clock_pull: %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
        $inst setLocation $cx $cy
        incr moved
    }
    incr pulled $moved
    if {$moved == 0} break
}
puts "clock_pull: $pulled tree buffers moved, $pull_kept left where the centre lies on a macro"
