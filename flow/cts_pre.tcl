# Before the tree: clock wire RC, SRAM clock pins off the tree, the core clock trunk and the
# nets that the tree builder is given

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock nets are routed on M5 to M7 (set_routing_layers below), so the tree builder and repair
# estimate them with those layers' RC: M6 across, M5 and M7 up and down. The platform's default
# for clock wires is 51 ohm/um, and M2 and M3 carry 36 to 46.
set_wire_rc -clock -layers {M5 M6 M7}
set_routing_layers -clock M5-M7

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

# Core clock trunk and H-tree. clk_core enters at mid-height on the west edge. A BUFx24 at the pin
# drives the trunk to a BUFx24 at the core's centre, which drives an H on M6 and M7 to one BUFx24
# in each quadrant, at the centre of that quadrant's ungated flops. The tree builder then builds a
# local tree under each quadrant buffer, so every ungated flop sees the same trunk and H.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The clock gates leave the port net too. Each is hung on the ungated tree after it is built
# (cts_post.tcl), at the tap that lines its flops up with the rest. Left on the port net, the
# gates load the input driver through the whole trunk wire.
set ::gusset_clock_gates {}
set loads {}
foreach iterm [$port_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::gusset_clock_gates [[$iterm getInst] getName]
        $iterm disconnect
        # The RTL's ICGx1 in RVT takes 50 ps into the estimator's, the histograms' and the trainer's
        # trees. The same gate in LVT, x4 for the trainer's gate at the H's west arm and x2 for the
        # two at the centre, brings those trees level with the ungated one (run route-5). The BIST
        # controller's 19 flops keep the x1.
        switch [[$iterm getInst] getName] {
            u_ffe.u_trainer.u_gate.u_icg { [$iterm getInst] swapMaster [$db findMaster ICGx4_ASAP7_75t_L] }
            u_est.u_gate.u_icg - u_hist.u_gate.u_icg { [$iterm getInst] swapMaster [$db findMaster ICGx2_ASAP7_75t_L] }
        }
    } else {
        lappend loads $iterm
    }
}

proc clock_buffer {name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

set root_net [clock_net clk_core_root]

# Macro trunk. The histogram SRAMs need more lead than any tap of the register tree gives, so a
# second trunk from the pin feeds one BUFx24 under the middle of each histogram row, and each
# SRAM's leaf can hang on its row's net (cts_post.tcl).
set macro_trunk [clock_net clk_core_macros]
clock_buffer clk_core_macro_trunk [expr {[$core xMin] + 2.0 * $dbu}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2 + 1.08 * $dbu}] $port_net $macro_trunk
foreach row {north south} {
    set sum_x 0.0
    set pins {}
    foreach entry $::gusset_macro_clocks {
        lassign $entry inst_name pin_name
        if {![string match u_hist.* $inst_name]} continue
        set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y > $centre_y) != ($row eq "north")} continue
        lappend pins $y
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    }
    set row_y [expr {[tcl::mathfunc::min {*}$pins] - 4.0 * $dbu}]
    # The buffer and its net must not share a name, or a SPEF's node names read as the buffer's pins
    clock_buffer clk_core_row_$row [expr {$sum_x / [llength $pins]}] $row_y $macro_trunk [clock_net clk_core_macros_$row]
}
clock_buffer clk_core_trunk [expr {[$core xMin] + 2.0 * $dbu}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $port_net $root_net
set h_net [clock_net clk_core_h]
clock_buffer clk_core_centre $centre_x $centre_y $root_net $h_net

# Quadrants by the core's centre lines; each buffer sits at the centroid of its flops
set quadrants [dict create]
foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {($x >= $centre_x) + 2 * ($y >= $centre_y)}]
    dict lappend quadrants $quadrant [list $iterm $x $y]
}
set ::gusset_quadrant_nets {}
foreach quadrant [lsort [dict keys $quadrants]] {
    set members [dict get $quadrants $quadrant]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set net [clock_net clk_core_q$quadrant]
    clock_buffer clk_core_quadrant$quadrant [expr {$sum_x / [llength $members]}] \
        [expr {$sum_y / [llength $members]}] $h_net $net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::gusset_quadrant_nets [$net getName]
    utl::info FLW 933 "clk_core quadrant $quadrant: [llength $members] clock loads"
}
utl::info FLW 936 "[llength $::gusset_clock_gates] clock gates taken off clk_core"

# The histogram flops lie in two rows, north and south of the estimator. Each row gets a tree of
# its own under the one gate, so the builder does not balance the two rows through the middle.
set ::gusset_split_nets {}
set hist_net [[[$block findInst u_hist.u_gate.u_icg] findITerm GCLK] getNet]
set rows [dict create]
foreach iterm [$hist_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y ? "north" : "south"}] $iterm
}
foreach row {north south} {
    set net [clock_net u_hist.gated_clk_$row]
    clock_buffer u_hist.gated_clk_${row}_root $centre_x $centre_y $hist_net $net
    foreach iterm [dict get $rows $row] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::gusset_split_nets [$net getName]
    utl::info FLW 937 "histogram $row row: [llength [dict get $rows $row]] flops"
}

# The tree builder builds only the nets that it is given: the quadrants, each gate's output and
# the other clock ports. Given no list, it would balance the gated branches itself, coarsely.
set clock_nets $::gusset_quadrant_nets
foreach name $::gusset_clock_gates {
    set gated [[[$block findInst $name] findITerm GCLK] getNet]
    if {$gated eq "NULL"} { utl::error FLW 934 "clock gate $name drives nothing" }
    if {$gated ne $hist_net} { lappend clock_nets [$gated getName] }
}
lappend clock_nets {*}$::gusset_split_nets
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getName] eq "clk_core"} continue
        lappend clock_nets [[$bterm getNet] getName]
    }
}
# The tree builder moves the driver of every net that it builds to the middle of that net's sinks.
# The trunk buffers drive no such net, so they stay at the pin.
# The flow reads CTS_ARGS only after this script, so the list is added to it here
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
utl::info FLW 935 "tree nets: $clock_nets"
