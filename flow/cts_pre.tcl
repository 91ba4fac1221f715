# Before the tree: clock wire RC, SRAM clock pins off the tree, the core clock trunk and the
# nets that the tree builder is given

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5 and above, so the
# tree builder and repair estimate clock nets as M5.
set_wire_rc -clock -layer M5

# SRAM clock pins. The tree builder would put the 17 macros on a tree of their own, clocked well
# away from the flops, so their pins leave the tree here and are hung on it after it is built.
set ::gusset_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { utl::error FLW 930 "[$inst getName] [[$iterm getMTerm] getName] is open" }
        lappend ::gusset_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::gusset_macro_clocks] != 33} {
    utl::error FLW 931 "expected 33 SRAM clock pins (1 + 16 x 2), found [llength $::gusset_macro_clocks]"
}
utl::info FLW 932 "[llength $::gusset_macro_clocks] SRAM clock pins taken off the tree"

# Core clock trunk. clk_core enters at mid-height on the west edge. A buffer at the pin drives
# the trunk along the centre line to the root of the tree, which the tree builder places at the
# centre of the ungated flops.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set centre_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# The clock gates leave the port net too. Each is hung on the ungated tree after it is built
# (cts_post.tcl), at the tap that lines its flops up with the rest. Left on the port net, the
# gates load the input driver through the whole trunk wire.
set ::gusset_clock_gates {}
set loads {}
foreach iterm [$port_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::gusset_clock_gates [[$iterm getInst] getName]
        $iterm disconnect
    } else {
        lappend loads $iterm
    }
}

set trunk [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clk_core_trunk]
$trunk setLocation [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}] $centre_y
$trunk setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $root_net
utl::info FLW 933 "clk_core trunk drives [llength $loads] clock loads, [llength $::gusset_clock_gates] clock gates taken off"

# The tree builder builds only the nets that it is given: the ungated root, each gate's output
# and the other clock ports. Given no list, it would balance the gated branches itself, coarsely.
set clock_nets [list [$root_net getName]]
foreach name $::gusset_clock_gates {
    set gated [[[$block findInst $name] findITerm GCLK] getNet]
    if {$gated eq "NULL"} { utl::error FLW 934 "clock gate $name drives nothing" }
    lappend clock_nets [$gated getName]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getName] eq "clk_core"} continue
        lappend clock_nets [[$bterm getNet] getName]
    }
}
# The flow reads CTS_ARGS only after this script, so the list is added to it here
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::info FLW 935 "tree nets: $clock_nets"
