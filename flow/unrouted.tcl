# Signal nets with two or more pins and no wires
#
# The detailed router ends with no marker on a net that it never routed,
# so a routing stage that leaves such nets would pass unseen until sign-off
# finds them open. check_unrouted stops the stage when any is left. It
# sees only nets with no wire at all, not a wire that misses a pin, which
# sign-off's routing check finds.
proc check_unrouted {stage} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        error "$stage: [llength $unrouted] signal nets have no wires: [lrange $unrouted 0 9]"
    }
    puts "$stage: every signal net with two or more pins has wires"
}
