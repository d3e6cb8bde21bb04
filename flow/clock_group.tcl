# One group of a clock net's loads behind a buffer of its own
#
# The loads in members ({x y iterm} each) move from net to a new net of the
# given name, driven by a new buffer of master at the group's centre, whose
# input joins net. A net and a cell of one name make the written netlist
# illegal, so the buffer takes the name with _buffer appended.
proc clock_group_buffer {block net master name members} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach member $members {
        lassign $member x y load
        $load disconnect
        $load connect $leaf
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}
