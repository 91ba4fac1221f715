# LLR_CLIPPED ECO on release 1.2's final database: the cells of eco/clip_logic.sv are added by
# query, placed in free sites beside the logic that they serve, hung on nearby clock leaves and
# stitched into the scan chains of their clock. Only the new paths are repaired, and only the
# nets that changed are routed again.

set start $::env(GUSSET_START)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
source $::env(GUSSET_CLIP_CELLS)

proc elapsed {} { return [expr {[clock seconds] - $::started}] }

proc figures {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set slew_slack [sta::max_slew_check_slack]
    set slew_limit [sta::max_slew_check_limit]
    sta::max_fanout_check_slack
    sta::max_capacitance_check_slack
    return [dict create \
        setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        slew [expr {$slew_limit - $slew_slack}] slew_pins [sta::max_slew_violation_count] \
        cap_pins [sta::max_capacitance_violation_count] fanout_pins [sta::max_fanout_violation_count]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A pin's net, or the error that names it
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1001 "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# Libraries of both corners, the database, its constraints and its extracted parasitics
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $start/6_final.spef
read_spef -corner fast $start/6_final.spef
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Nets that the ECO touches get placement estimates, every other net keeps its extraction
est::set_parasitics_src placement
report_worst_slack -max
set before [figures]
utl::info FLW 1002 "start: setup [format %.2f [dict get $before setup]] ps, hold [format %.2f [dict get $before hold]] ps ([elapsed] s)"

# The start's cells, and the registers by the name that the RTL gives them
remove_fillers
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set name [string map {\\ ""} [lindex [split [$inst getName] $] 0]]
        dict set registers $name $inst
    }
}
global_route -start_incremental

proc register {name} {
    if {![dict exists $::registers $name]} { utl::error FLW 1003 "register $name is not in the database" }
    return [dict get $::registers $name]
}

# The ring_in_valid port reaches the logic through its port buffer
set port_net [[$block findBTerm ring_in_valid] getNet]
set ring_in_valid ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ring_in_valid [pin_net [$iterm getInst] Y]
    }
}
if {$ring_in_valid eq ""} { utl::error FLW 1004 "no port buffer on ring_in_valid" }

# Nets of clip_logic's ports
set ring_out_d [dict create]
proc port_net {port} {
    regexp {^(\w+)(?:\[(\d+)\])?$} $port -> name bit
    switch $name {
        sum_llr_qn { return [pin_net [register "u_llr_map.sum_llr\[[expr {$bit / 14}]\]\[[expr {$bit % 14}]\]"] QN] }
        sum_valid_qn { return [pin_net [register u_llr_map.sum_valid] QN] }
        rst_core { return [tree_copy [pin_net [register u_reset_core.u_sync.q] QN] [dict get $::seeds u_llr_map.*]] }
        request_qn { return [pin_net [register u_ring_node.u_status.request] QN] }
        acknowledge_seen_qn { return [pin_net [register u_ring_node.u_status.u_sync_acknowledge.q] QN] }
        request_seen_qn { return [pin_net [register u_ring_node.u_status.u_sync_request.q] QN] }
        acknowledge_qn { return [pin_net [register u_ring_node.u_status.acknowledge] QN] }
        core_loaded_qn { return [pin_net [register u_ring_node.u_sync_loaded.q] QN] }
        rst_ring { return [tree_copy [pin_net [register u_reset_ring.u_sync.q] QN] [dict get $::seeds u_ring_node.u_status.destination_data*]] }
        ring_in_valid { return $::ring_in_valid }
        expect_data_qn { return [pin_net [register u_ring_node.u_hop.expect_data] QN] }
        read_here_qn { return [pin_net [register u_ring_node.u_hop.read_here] QN] }
        reg_addr_qn { return [pin_net [register "u_ring_node.u_hop.reg_addr\[$bit\]"] QN] }
        ring_out_d_old { return [pin_net [register "u_ring_node.u_hop.ring_out_data\[$bit\]"] D] }
        ring_out_d {
            # The ring output flop's D pin moves from the old read mux to the ECO's OR
            if {![dict exists $::ring_out_d $bit]} {
                set flop [register "u_ring_node.u_hop.ring_out_data\[$bit\]"]
                set net [odb::dbNet_create $::block "eco_clip_ring_out_d_$bit"]
                [$flop findITerm D] disconnect
                [$flop findITerm D] connect $net
                dict set ::ring_out_d $bit $net
            }
            return [dict get $::ring_out_d $bit]
        }
    }
    utl::error FLW 1005 "clip_logic port $port has no net in the database"
}

# Registers are held at the middle of the start registers that they join, so the counter stays
# by the mapper, and the new bits of the status words by their other bits
proc middle_of {pattern} {
    set x 0
    set y 0
    set count 0
    dict for {name inst} $::registers {
        if {![string match $pattern $name]} continue
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
    }
    if {!$count} { utl::error FLW 1021 "no start register matches $pattern" }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set seeds [dict create \
    u_llr_map.* [middle_of {u_llr_map.sum_llr*}] \
    u_ring_node.u_status.held* [middle_of {u_ring_node.u_status.held*}] \
    u_ring_node.u_status.destination_data* [middle_of {u_ring_node.u_status.destination_data*}]]
# The resets are taken from the branch of their buffer tree nearest to the logic that reads them
proc tree_copy {net point} {
    set best $net
    set best_span ""
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set span [distance [center [$iterm getInst]] $point]
                if {$best_span eq "" || $span < $best_span} { set best $current; set best_span $span }
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend queue [pin_net $inst Y]
        }
    }
    return $best
}

# Cells and nets. The old D nets are read before any D pin moves.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { dict set old_d $bit [port_net "ring_out_d_old\[$bit\]"] }
set new_cells {}
set new_nets [dict create]
set clock_pins {}
foreach cell $clip_cells {
    lassign $cell kind name master pins
    if {$kind eq "register"} {
        regsub {^DFFHQN} $master SDFH master
    } else {
        set name "eco_clip$name"
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { utl::error FLW 1006 "no master $master" }
    set inst [odb::dbInst_create $block $master_object $name]
    lappend new_cells $inst
    foreach pin $pins {
        lassign $pin pin_name kind net_name
        if {$kind eq "port" && $net_name in {clk_core clk_ring}} {
            lappend clock_pins [list $inst $net_name]
            continue
        }
        if {$kind eq "port" && [regexp {^ring_out_d_old\[(\d+)\]$} $net_name -> bit]} {
            set net [dict get $old_d $bit]
        } elseif {$kind eq "port"} {
            set net [port_net $net_name]
        } else {
            if {![dict exists $new_nets $net_name]} {
                dict set new_nets $net_name [odb::dbNet_create $block "eco_clip$net_name"]
            }
            set net [dict get $new_nets $net_name]
        }
        [$inst findITerm $pin_name] connect $net
    }
}
utl::info FLW 1007 "[llength $new_cells] cells and [dict size $new_nets] nets of clip_logic created ([elapsed] s)"

# First places: each new cell goes to the mean of the pins that it connects to, the new ones at
# their latest estimate, until the estimates settle
set fixed_pins [dict create]
set estimate [dict create]
foreach inst $new_cells {
    set points {}
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $start_cells [$other_inst getName]]} {
                lappend points [center $other_inst]
            } else {
                lappend neighbours $other_inst
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    dict set fixed_pins $inst [list $points $neighbours]
}
set pinned [dict create]
foreach inst $new_cells {
    if {![[$inst getMaster] isSequential]} continue
    dict for {pattern point} $seeds {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { dict set pinned $inst $point }
    }
    if {![dict exists $pinned $inst]} { utl::error FLW 1022 "no place for register [$inst getName]" }
}

set known {}
foreach inst $new_cells {
    set points [lindex [dict get $fixed_pins $inst] 0]
    if {[llength $points]} { lappend known {*}$points }
}
set x 0
set y 0
foreach point $known { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
set middle [list [expr {$x / [llength $known]}] [expr {$y / [llength $known]}]]
foreach inst $new_cells { dict set estimate $inst $middle }
dict for {inst point} $pinned { dict set estimate $inst $point }
for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    foreach inst $new_cells {
        if {[dict exists $pinned $inst]} { dict set next $inst [dict get $pinned $inst]; continue }
        lassign [dict get $fixed_pins $inst] points neighbours
        foreach other $neighbours { lappend points [dict get $estimate $other] }
        if {![llength $points]} { dict set next $inst [dict get $estimate $inst]; continue }
        set x 0
        set y 0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set estimate $next
}

# Legal places in free sites, with every start cell locked where it is
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
foreach inst $new_cells {
    lassign [dict get $estimate $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize

# Clock leaves of each domain: buffers of the root clock's own tree, no clock gate between. The
# leaves of the east output flops are left alone, so the llr_ ports keep their clock.
proc leaf_nets {clock} {
    set leaves {}
    foreach net [$::block getNets] {
        if {![regexp "^clknet_leaf_\\d+_${clock}(_q\\d)?\$" [$net getName]]} continue
        set sinks {}
        set driver ""
        set port_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lappend sinks [center [$iterm getInst]]
            if {[string match {u_llr_map.llr_*} [[$iterm getInst] getName]]} { incr port_flops }
        }
        if {$driver eq "" || $port_flops || ![string match BUF* [[$driver getMaster] getName]]} continue
        set x 0
        set y 0
        foreach point $sinks { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        lappend leaves [list $net [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]]
    }
    return $leaves
}

# Register families: the mapper's counter and flag, and each half of the status crossing
proc family_of {inst} {
    regexp {^([^\\$]+)} [$inst getName] -> family
    if {[string match u_llr_map.* $family]} { return u_llr_map }
    return $family
}
set families [dict create]
foreach entry $clock_pins {
    lassign $entry inst clock
    dict lappend families [family_of $inst] [list $inst $clock]
}

# Each family hangs on as few leaves as it can: the leaves nearest its middle, six new flops at
# most on each, so that a leaf's load grows by under 4 fF and the family's hops stay on few leaves
set leaves [dict create clk_core [leaf_nets clk_core] clk_ring [leaf_nets clk_ring]]
dict for {family members} $families {
    set clock [lindex $members 0 1]
    set flops [lmap member $members { lindex $member 0 }]
    set x 0
    set y 0
    foreach inst $flops { lassign [center $inst] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
    set middle [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
    set nearby [lsort -integer -index 1 [lmap leaf [dict get $leaves $clock] { list [lindex $leaf 0] [distance $middle [lindex $leaf 1]] }]]
    set chosen [lrange $nearby 0 [expr {([llength $flops] + 5) / 6 - 1}]]
    if {![llength $chosen]} { utl::error FLW 1008 "no clock leaf of $clock for $family" }
    set room [dict create]
    foreach leaf $chosen { dict set room [lindex $leaf 0] 6 }
    foreach inst $flops {
        set best ""
        foreach leaf $chosen {
            set net [lindex $leaf 0]
            if {[dict get $room $net] == 0} continue
            set sinks {}
            foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend sinks [center [$iterm getInst]] } }
            set span [lindex [lsort -integer [lmap point $sinks { distance $point [center $inst] }]] 0]
            if {$best eq "" || $span < [lindex $best 1]} { set best [list $net $span] }
        }
        set net [lindex $best 0]
        [$inst findITerm CLK] connect $net
        dict incr room $net -1
        utl::info FLW 1009 "[$inst getName] on [$net getName], [format %.1f [expr {double([lindex $best 1]) / $::dbu}]] um from its nearest sink"
    }
}

# Scan: the flop whose chain successor is another flop's SI, and its chain
proc scan_successor {inst} {
    foreach iterm [[pin_net $inst QN] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}
# Chains of the start, walked back from each scan_out port through any hold buffers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set chain_of [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set inst [driver_of [$bterm getNet]]
    while {$inst ne ""} {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set chain_of $inst $chain
            set net [pin_net $inst SI]
        } else {
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
            }
            if {$net eq ""} break
        }
        set inst [driver_of $net]
    }
}
proc chain_of {inst} {
    if {[dict exists $::chain_of $inst]} { return [dict get $::chain_of $inst] }
    return ""
}

# Chain lengths of the start, from its chain report
set chain_lines [dict create]
set report_file [open $::env(GUSSET_START_CHAINS)]
foreach line [split [read $report_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> chain clock length first last]} {
        dict set chain_lines $chain [list $clock $length $first $last]
    }
}
close $report_file
dict for {chain line} $chain_lines {
    set walked [llength [lsearch -all [dict values $chain_of] $chain]]
    if {$walked != [lindex $line 1]} { utl::error FLW 1020 "chain $chain: $walked flops walked, [lindex $line 1] in the chain report" }
}

# Each register family is one segment, inserted after the nearest start flop of its clock that
# is not a synchronizer stage and has a flop after it, on one of the family's own leaves where
# possible. The segment is walked leaf by leaf, so that its hops see little skew.
set chain_added [dict create]
set enable_loads [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
dict for {family members} $families {
    set clock [lindex $members 0 1]
    set flops_left [lmap member $members { lindex $member 0 }]
    set family_leaves [lsort -unique [lmap inst $flops_left { [pin_net $inst CLK] getName }]]
    set x 0
    set y 0
    foreach inst $flops_left { lassign [center $inst] cx cy; set x [expr {$x + $cx}]; set y [expr {$y + $cy}] }
    set middle [list [expr {$x / [llength $flops_left]}] [expr {$y / [llength $flops_left]}]]
    set candidates {}
    foreach inst $scan_flops {
        if {[string match *u_sync* [$inst getName]] || [string match *stage1* [$inst getName]]} continue
        set leaf [[pin_net $inst CLK] getName]
        if {![regexp "_${clock}(_q\\d)?\$" $leaf]} continue
        set penalty [expr {$leaf in $family_leaves ? 0 : 1}]
        lappend candidates [list $inst [expr {$penalty * 1000000000 + [distance [center $inst] $middle]}]]
    }
    set anchor ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set successor [scan_successor $inst]
        if {$successor eq "" || [string match *stage1* [$successor getName]]} continue
        set chain [chain_of $inst]
        if {$chain eq "" || [lindex [dict get $chain_lines $chain] 0] ne $clock} continue
        set anchor $inst
        break
    }
    if {$anchor eq ""} { utl::error FLW 1010 "no chain of $clock to take $family" }

    # Leaf by leaf, the anchor's leaf last so that the hop back to its successor stays on it
    set anchor_leaf [[pin_net $anchor CLK] getName]
    set by_leaf [dict create]
    foreach inst $flops_left { dict lappend by_leaf [[pin_net $inst CLK] getName] $inst }
    set leaf_order [lsearch -all -inline -not -exact [dict keys $by_leaf] $anchor_leaf]
    if {[dict exists $by_leaf $anchor_leaf]} { lappend leaf_order $anchor_leaf }
    set order {}
    set here [center $anchor]
    foreach leaf $leaf_order {
        set left [dict get $by_leaf $leaf]
        while {[llength $left]} {
            set nearest [lindex [lsort -integer -index 1 [lmap inst $left { list $inst [distance $here [center $inst]] }]] 0 0]
            lappend order $nearest
            set left [lsearch -all -inline -not -exact $left $nearest]
            set here [center $nearest]
        }
    }

    set net [pin_net $anchor QN]
    # Each flop takes the scan enable net of its nearest start flop, with at most six new loads
    # on a net: clip-3 put both status segments on one enable net, whose slew reached 326 ps
    # against the 320 ps limit once extracted
    foreach inst $order {
        [$inst findITerm SI] connect $net
        foreach other [lsort -integer -index 1 [lmap other $scan_flops { list $other [distance [center $inst] [center $other]] }]] {
            set enable [pin_net [lindex $other 0] SE]
            if {![dict exists $enable_loads $enable] || [dict get $enable_loads $enable] < 6} break
        }
        [$inst findITerm SE] connect $enable
        dict incr enable_loads $enable
        set net [pin_net $inst QN]
    }
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $net
    dict incr chain_added $chain [llength $order]
    utl::info FLW 1011 "$family: [llength $order] flops in chain $chain after [$anchor getName]"
}

# Chain report of the ECO
set report_file [open $reports/scan_chains.txt w]
dict for {chain line} $chain_lines {
    lassign $line clock length first last
    if {[dict exists $chain_added $chain]} { incr length [dict get $chain_added $chain] }
    if {$length > 800} { utl::error FLW 1012 "chain $chain would hold $length flops" }
    puts $report_file "chain $chain $clock $length $first $last"
}
close $report_file

# Repair of the new paths: only real violations, with the start's cells kept as they are
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set placed [figures]
utl::info FLW 1013 "placed: setup [format %.2f [dict get $placed setup]] ps, hold [format %.2f [dict get $placed hold]] ps ([elapsed] s)"
repair_design -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
legalize
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set repaired [figures]
utl::info FLW 1014 "repaired: setup [format %.2f [dict get $repaired setup]] ps, hold [format %.2f [dict get $repaired hold]] ps ([elapsed] s)"

# No start cell may have moved or changed
set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} { utl::error FLW 1015 "[llength $moved] start cells moved or changed: [lrange $moved 0 9]" }

# Nets to route: every net with a new or moved pin loses its wires
set new_cells_all [lmap inst [$block getInsts] { expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst} }]
set rewired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set fresh 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} { set fresh 1; break }
    }
    if {!$fresh && [$net getWire] ne "NULL"} continue
    lappend rewired [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set rewired_sorted [lsort $rewired]
# A new cell sits in a site that only fill held, and start wires on M1 and M2 may cross it, where
# the new pins need their access. Those nets lose their wires too, so that the router draws them
# around the new pins instead of having to rip them up one by one (clip-2: 315 of 350 new cells
# lay under such wires, and the router's first pass left 2,092 violations).
set grid_step [expr {5 * $dbu}]
set cell_grid [dict create]
foreach inst $new_cells_all {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $grid_step}]} {$gx <= [$box xMax] / $grid_step} {incr gx} {
        for {set gy [expr {[$box yMin] / $grid_step}]} {$gy <= [$box yMax] / $grid_step} {incr gy} {
            dict lappend cell_grid "$gx $gy" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set crossing {}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[lsearch -exact -sorted $rewired_sorted [$net getName]] >= 0} continue
    set hit 0
    $path_itr begin [$net getWire]
    while {!$hit && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            if {[[$path_shape cget -layer] getName] ni {M1 M2}} continue
            set shape [$path_shape cget -shape]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set gx [expr {$x0 / $grid_step}]} {!$hit && $gx <= $x1 / $grid_step} {incr gx} {
                for {set gy [expr {$y0 / $grid_step}]} {!$hit && $gy <= $y1 / $grid_step} {incr gy} {
                    if {![dict exists $cell_grid "$gx $gy"]} continue
                    foreach box [dict get $cell_grid "$gx $gy"] {
                        lassign $box bx0 by0 bx1 by1
                        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set hit 1; break }
                    }
                }
            }
            if {$hit} break
        }
    }
    if {$hit} { lappend crossing $net }
}
foreach net $crossing {
    lappend rewired [$net getName]
    odb::dbWire_destroy [$net getWire]
}
utl::info FLW 1016 "[llength $added] cells added, [llength $rewired] nets to route, [llength $crossing] of them for wires over new cells ([elapsed] s)"
global_route -end_incremental
write_db $results/6_0_clip_placed.odb

# Detailed routing, again without the wires of nets that the router names in DRT-1231
proc stuck_nets {log} {
    set found {}
    foreach line [split $log \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s(),']+} $line] {
            set net [$::block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$::block findITerm $word]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && $net ni $found} { lappend found $net }
        }
    }
    return $found
}
set route_args [list -output_drc $reports/6_clip_drc.rpt -droute_end_iter 64 -verbose 1]
set retried {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    if {!$failed} break
    set stuck [stuck_nets $route_log]
    if {$attempt >= 3 || ![llength $stuck]} { utl::error FLW 1017 "detailed routing failed on attempt $attempt: $message" }
    foreach net $stuck {
        lappend retried [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 1018 "DRT-1231 on [llength $stuck] nets, routing again without their wires"
}
set violations [detailed_route_num_drvs]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$violations > 0} {
    write_db $results/6_1_fill-failed.odb
    utl::error FLW 1019 "detailed routing ended with $violations violations, see $reports/6_clip_drc.rpt"
}
write_db $results/6_1_fill.odb

# Timing on the extraction of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_clip.spef
read_spef -corner slow $results/6_clip.spef
read_spef -corner fast $results/6_clip.spef
set after [figures]
set faults {}
if {[dict get $after setup] < 0 || [dict get $after hold] < 0} {
    lappend faults "setup [format %.2f [dict get $after setup]] ps, hold [format %.2f [dict get $after hold]] ps"
}
foreach key {slew_pins cap_pins fanout_pins} {
    if {[dict get $after $key] > 0} { lappend faults "[dict get $after $key] $key over" }
}

# Record
set record [open $reports/6_clip.txt w]
puts $record "LLR_CLIPPED ECO on $start/6_final.odb, [elapsed] s at [thread_count] threads"
puts $record ""
puts $record "Cells added (fill aside): [llength $added]"
foreach line $added { puts $record "  $line" }
puts $record "Start cells moved or changed: [llength $moved]"
puts $record "Nets routed again: [llength $rewired], and [llength $retried] after DRT-1231"
foreach name [concat $rewired $retried] { puts $record "  $name" }
puts $record "Router violations: $violations after $attempt attempts"
puts $record ""
puts $record [format "%-24s %12s %12s %14s %12s" figure start placed "after repair" "after route"]
puts $record [format "%-24s %12s %12s %14s %12s" "" extracted estimated estimated extracted]
foreach {key label} {setup "setup WNS (ps)" hold "hold WNS (ps)" slew "worst slew (ps)" slew_pins "slew pins over" cap_pins "capacitance pins over" fanout_pins "fanout pins over"} {
    set row [list $label]
    foreach figure [list $before $placed $repaired $after] {
        set value [dict get $figure $key]
        lappend row [expr {[string is integer $value] ? $value : [format %.2f $value]}]
    }
    puts $record [format "%-24s %12s %12s %14s %12s" {*}$row]
}
close $record
set file [open $reports/6_clip.txt]
puts [read $file]
close $file
if {[llength $faults]} {
    file rename -force $results/6_1_fill.odb $results/6_1_fill-failed.odb
    utl::error FLW 1023 "the ECO's result fails: [join $faults {; }] (see $reports/6_clip.txt)"
}
