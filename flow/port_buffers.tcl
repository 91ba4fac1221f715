# Port buffers to their pins. The placer pulls each port buffer towards its loads, which leaves
# the outside driver (or load) on a long wire that repair cannot touch; at the pin, the wire
# moves behind the buffer, where repair can size and split it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue

    # Just inside the core, level with the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    incr moved
}
utl::info FLW 930 "moved $moved port buffers to their pins"
