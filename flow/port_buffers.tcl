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

# Weak output drivers far from their port buffers get a BUFx4 beside them, so that the long wire
# hangs on the BUFx4 (in route-3 a NOR2x1 drove the 112 um to desc_ready's buffer). The layout
# check allows a cell below x4 at most 20 um of wire. We buffer from 15 um here to leave room for
# legalisation and routing detours.
set drive_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {15.0 * $dbu}]
set driven {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input_net [[$buffer findITerm A] getNet]
    if {$input_net eq "NULL"} continue
    set driver ""
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue

    # Drive strength from the master name (NOR2x1 1, NAND2xp5 0.5, BUFx12f 12)
    set master [[$driver getMaster] getName]
    set strength 0
    if {[regexp {x(\d*)(?:p(\d+))?f?_} $master -> whole fraction]} {
        set strength [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
    }
    if {$strength >= 4} continue

    set driver_box [$driver getBBox]
    set buffer_box [$buffer getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) - ([$buffer_box xMin] + [$buffer_box xMax])) / 2.0
                        + abs(([$driver_box yMin] + [$driver_box yMax]) - ([$buffer_box yMin] + [$buffer_box yMax])) / 2.0}]
    if {$distance <= $reach} continue

    set name [string map {[ _ ] ""} [$bterm getName]]
    set drive [odb::dbInst_create $block $drive_master "port_drive_$name"]
    $drive setLocation [$driver_box xMin] [$driver_box yMin]
    $drive setPlacementStatus PLACED
    set wire [odb::dbNet_create $block "port_wire_$name"]
    [$buffer findITerm A] disconnect
    [$drive findITerm A] connect $input_net
    [$drive findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    lappend driven [format "%s (%s, %.1f um)" [$bterm getName] $master [expr {$distance / $dbu}]]
}
utl::info FLW 936 "[llength $driven] output drivers given a BUFx4: [join $driven {, }]"
