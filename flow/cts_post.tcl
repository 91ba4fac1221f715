# After the tree: clock gates and SRAM clock pins hung on the ungated tree, then the constraints
# again for the port budgets, and timing repair at both corners

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster BUFx24_ASAP7_75t_L]

# Tap search. A tap is any pin on a net of the ungated tree, and a hook-up wire is estimated at
# 0.3 ps/um on M5. Hook scripts are sourced inside a procedure, so the procedures below read
# these as globals.
set ::reach_um 80.0
set ::wire_ps_per_um 0.3

# SRAM leads. The first leaf of each SRAM aims at 40 ps ahead of the mean flop. The lead is then
# set from that SRAM's own slacks: early enough for its worst input to keep the repair's hold
# margin and 5 ps more at FF, but never so early that its inputs, or late enough that its
# outputs, keep less than 50 ps of setup at SS. The 50 ps are left for routing.
set lead_start 40.0
set hold_goal [expr {$::env(HOLD_SLACK_MARGIN) + 5.0}]
set setup_reserve 50.0

# A leaf's first delay estimate from its tap: a BUFx24 into two SRAM clock pins (25 fF each)
set leaf_delay 35.0

# The tree builder puts a root buffer of its own beside each quadrant buffer and each histogram
# row buffer, so those come out and the net above drives the builder's roots directly
foreach name [concat $::gusset_quadrant_nets $::gusset_split_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set above [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        $iterm disconnect
        $iterm connect $above
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
}

# The tree builder leaves the odd register on a net of its upper levels, a level or two ahead of
# the rest. Each goes down to the nearest net below that drives registers.
set lowered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend children [[[$iterm getInst] findITerm Y] getNet]
        } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
            lappend registers $iterm
        }
    }
    if {![llength $children] || ![llength $registers]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 1e12
        foreach child $children {
            lassign [[[$child getFirstOutput] getInst] getLocation] child_x child_y
            set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
            if {$distance < $best_distance} { set best $child; set best_distance $distance }
        }
        $iterm disconnect
        $iterm connect $best
        incr lowered
    }
}
utl::info FLW 950 "$lowered registers moved off upper tree levels"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals with both corners loaded: the late rise is the slow corner's, the early rise the fast one's
proc slow_arrival {pin} { return [get_property $pin arrival_max_rise] }
proc fast_arrival {pin} { return [get_property $pin arrival_min_rise] }

# Clock nets reached from a net through tree buffers only
proc tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found [$output getNet]
            lappend queue [$output getNet]
        }
    }
    return $found
}

# Register clock pins on the given nets
proc flop_clock_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock] || [string match ICG* $master] || [string match BUF* $master]} continue
            lappend pins [get_pins "[$inst getName]/CLK"]
        }
    }
    return $pins
}

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [${corner}_arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_taps {nets} {
    set taps {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            lappend taps [list $net [pin_location $iterm] [slow_arrival $pin]]
        }
    }
    return $taps
}

# The tap whose arrival, with the load's own delay and the hook-up wire, comes nearest the target
proc pick_tap {taps pin_x pin_y target delay} {
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net location arrival
        lassign $location x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        if {$distance > $::reach_um} continue
        set error [expr {abs($arrival + $delay + $::wire_ps_per_um * $distance - $target)}]
        if {$error < $best_error} { set best [list $net $arrival $distance]; set best_error $error }
    }
    return $best
}

# Ungated tree
set port_net [[$block findBTerm clk_core] getNet]
set root_net [$block findNet clk_core_root]
if {$root_net eq "NULL"} { utl::error FLW 940 "clk_core_root is gone" }
set ungated_nets [tree_nets $root_net]
set ungated_flops [flop_clock_pins $ungated_nets]

# Clock gates. The tree builder moved each gate to the middle of its flops. A gate whose flops lie
# about the centre goes back beside the centre buffer, on the trunk, whose arrival there about
# matches the ungated flops once the gate's subtree is added. The trainer's flops lie in the west
# half, so its gate sits where the H turns north and south on that side, and starts on the H.
# The rounds below then move any gate that is off onto a better tap.
set centre [$block findInst clk_core_centre]
lassign [$centre getLocation] centre_x centre_y
set h_net [$block findNet clk_core_h]
set ::gates [dict create]
set offset 0
foreach name $::gusset_clock_gates {
    set inst [$block findInst $name]
    set flops [flop_clock_pins [tree_nets [[$inst findITerm GCLK] getNet]]]
    if {![llength $flops]} { utl::error FLW 941 "no flop below clock gate $name" }
    lassign [$inst getLocation] gate_x gate_y
    incr offset
    if {abs($gate_x - $centre_x) < 0.25 * [[$block getCoreArea] dx]} {
        $inst setLocation [expr {$centre_x - round(2.0 * $offset * $::dbu)}] $centre_y
        set tap $root_net
    } else {
        set arm_x $centre_x
        foreach iterm [$h_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_location $iterm] x
            if {($x < $centre_x) == ($gate_x < $centre_x)} { set arm_x $x }
        }
        $inst setLocation $arm_x $centre_y
        set tap $h_net
    }
    [$inst findITerm CLK] connect $tap
    dict set ::gates $name [list $flops $tap]
}
estimate_parasitics -placement

# Rounds of correction for a gate more than 5 ps off, with its subtree delay as now seen
proc balance_gates {ungated_nets ungated_flops rounds} {
    set block [ord::get_db_block]
    for {set round 0} {$round < $rounds} {incr round} {
        set ungated_mean [mean_arrival $ungated_flops slow]
        set taps [tree_taps $ungated_nets]
        set changed 0
        dict for {name entry} $::gates {
            lassign $entry flops net
            set gate_mean [mean_arrival $flops slow]
            if {abs($gate_mean - $ungated_mean) <= 5.0} continue
            set clock_pin [[$block findInst $name] findITerm CLK]
            set subtree [expr {$gate_mean - [slow_arrival [get_pins $name/CLK]]}]
            lassign [pin_location $clock_pin] pin_x pin_y
            set better [pick_tap $taps $pin_x $pin_y [expr {$ungated_mean - $subtree}] 0.0]
            if {$better eq ""} { utl::error FLW 942 "no tree net within $::reach_um um of clock gate $name" }
            if {[lindex $better 0] eq $net} continue
            $clock_pin disconnect
            $clock_pin connect [lindex $better 0]
            dict set ::gates $name [list $flops [lindex $better 0]]
            incr changed
        }
        if {!$changed} break
        estimate_parasitics -placement
    }
}
balance_gates $ungated_nets $ungated_flops 3

set all_flops $ungated_flops
dict for {name entry} $::gates { lappend all_flops {*}[lindex $entry 0] }
set slow_mean [mean_arrival $all_flops slow]

# SRAM clock pins. Every one was on the clk_core port net, and the SRAMs are timed against
# every clk_core flop, gated or not.
set ::by_macro [dict create]
foreach entry $::gusset_macro_clocks {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne [$port_net getName]} { utl::error FLW 945 "$inst_name $pin_name was on $net_name, not on clk_core" }
    dict lappend ::by_macro $inst_name $pin_name
}

proc sram_arrival {inst_name corner} {
    return [${corner}_arrival [get_pins "$inst_name/[lindex [dict get $::by_macro $inst_name] 0]"]]
}

# Worst setup and hold slack over an SRAM's inputs and over its outputs
proc sram_slacks {inst_name} {
    set clock_pins [dict get $::by_macro $inst_name]
    set worst [dict create in_setup 1e9 in_hold 1e9 out_setup 1e9 out_hold 1e9]
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        if {[get_property $pin lib_pin_name] in $clock_pins} continue
        set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
        foreach {kind property} {setup slack_max hold slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {$slack < [dict get $worst ${side}_$kind]} { dict set worst ${side}_$kind $slack }
        }
    }
    return $worst
}

proc hang_leaf {leaf tap} {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [lindex $tap 0]
}

# SRAM taps: the two histogram row nets of the macro trunk, and the tree nets that drive
# registers. The trunk, the H and the other upper nets stay free of SRAM hook-up wires.
set macro_nets [list [$block findNet clk_core_macros_north] [$block findNet clk_core_macros_south]]
set sram_nets $macro_nets
foreach net $ungated_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sram_nets $net
            break
        }
    }
}
proc sram_taps {nets inst_name} {
    set taps [tree_taps $nets]
    if {![regexp {^u_(hist|coef)} $inst_name]} { return $taps }
    foreach row {north south} {
        set row_buffer [[ord::get_db_block] findInst clk_core_row_$row]
        set pin [get_pins clk_core_row_$row/Y]
        lappend taps [list [[$row_buffer findITerm Y] getNet] [pin_location [$row_buffer findITerm Y]] [slow_arrival $pin]]
    }
    return $taps
}

set leaves [dict create]
dict for {inst_name pins} $::by_macro {
    set inst [$block findInst $inst_name]
    set target [expr {$slow_mean - $lead_start}]
    lassign [pin_location [$inst findITerm [lindex $pins 0]]] pin_x pin_y
    set tap [pick_tap [sram_taps $sram_nets $inst_name] $pin_x $pin_y $target $leaf_delay]
    if {$tap eq ""} { utl::error FLW 946 "no tree net within $::reach_um um of $inst_name" }

    set leaf [odb::dbInst_create $block $leaf_master "${inst_name}_clock_leaf"]
    $leaf setLocation [expr {$pin_x - round(3.0 * $::dbu)}] $pin_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${inst_name}_clock"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $tap 0]
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $pins { [$inst findITerm $pin] connect $leaf_net }
    dict set leaves $inst_name [list $leaf $tap $target $pin_x $pin_y]
}
estimate_parasitics -placement

# Each SRAM's lead from its own slacks. A picosecond earlier at SS is about fast/slow of a
# picosecond at FF, with that ratio taken from the mean flop arrivals.
set slow_mean [mean_arrival $all_flops slow]
set fast_mean [mean_arrival $all_flops fast]
set ratio [expr {$fast_mean / $slow_mean}]
set first_slacks [dict create]
dict for {inst_name leaf_entry} $leaves {
    lassign $leaf_entry leaf tap target pin_x pin_y
    set slacks [sram_slacks $inst_name]
    dict set first_slacks $inst_name $slacks
    set earlier [expr {($hold_goal - [dict get $slacks in_hold]) / $ratio}]
    set earlier [expr {min($earlier, [dict get $slacks in_setup] - $setup_reserve)}]
    set earlier [expr {min($earlier, ([dict get $slacks out_hold] - $hold_goal) / $ratio)}]
    set earlier [expr {max($earlier, $setup_reserve - [dict get $slacks out_setup])}]
    set target [expr {[sram_arrival $inst_name slow] - $earlier}]
    dict set leaves $inst_name [list $leaf $tap $target $pin_x $pin_y]
}

# Move each leaf to the tap for its target, with the delay that the leaf showed from its tap,
# and correct once more
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {inst_name leaf_entry} $leaves {
        lassign $leaf_entry leaf tap target pin_x pin_y
        set seen [sram_arrival $inst_name slow]
        if {abs($seen - $target) <= 5.0} continue
        set delay [expr {$seen - [slow_arrival [get_pins "[$leaf getName]/A"]]}]
        set better [pick_tap [sram_taps $sram_nets $inst_name] $pin_x $pin_y $target $delay]
        if {$better eq "" || [lindex $better 0] eq [lindex $tap 0]} continue
        hang_leaf $leaf $better
        dict set leaves $inst_name [list $leaf $better $target $pin_x $pin_y]
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}

foreach net $macro_nets {
    if {[llength [$net getITerms]] < 2} { utl::error FLW 949 "no SRAM hangs on [$net getName]" }
}

# The leaves load the tree, so the gates are checked once more
balance_gates $ungated_nets $ungated_flops 2

# Leaf trim, with the SRAM leaves in place
source [file join [file dirname [info script]] clock_balance.tcl]
balance_tree 10

# Scan order by clock leaf, now that the leaves are known
source [file join [file dirname [info script]] scan_reorder.tcl]
reorder_scan [expr {$::env(GUSSET_SCAN_CHAINS) + 1}]

set slow_mean [mean_arrival $all_flops slow]
set report [open $::env(REPORTS_DIR)/clock_gates.txt w]
puts $report [format "%-34s %-34s %6s %8s %8s %8s" group "tree net" flops subtree mean offset]
puts $report [format "%-34s %-34s %6d %8s %8.1f %8.1f" ungated [$root_net getName] [llength $ungated_flops] "" \
    [mean_arrival $ungated_flops slow] [expr {[mean_arrival $ungated_flops slow] - $slow_mean}]]
dict for {name entry} $::gates {
    lassign $entry flops net
    set mean [mean_arrival $flops slow]
    set subtree [expr {$mean - [slow_arrival [get_pins $name/CLK]]}]
    puts $report [format "%-34s %-34s %6d %8.1f %8.1f %8.1f" $name [$net getName] [llength $flops] $subtree $mean \
        [expr {$mean - $slow_mean}]]
}
close $report
utl::info FLW 944 "[dict size $::gates] clock gates hung on the ungated tree"

set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
puts $report "Mean flop arrival at SS [format %.1f $slow_mean] ps. Slacks in ps at the first leaf (40 ps lead) and now."
puts $report [format "%-42s %-36s %6s %6s %7s %7s %7s %7s %7s %7s" sram "tree net" target lead \
    "hold0" "setup0" "hold" "setup" "o_hold" "o_setup"]
set leads {}
dict for {inst_name leaf_entry} $leaves {
    lassign $leaf_entry leaf tap target
    set lead [expr {$slow_mean - [sram_arrival $inst_name slow]}]
    lappend leads $lead
    set first [dict get $first_slacks $inst_name]
    set now [sram_slacks $inst_name]
    puts $report [format "%-42s %-36s %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $inst_name [[lindex $tap 0] getName] \
        [expr {$slow_mean - $target}] $lead [dict get $first in_hold] [dict get $first in_setup] \
        [dict get $now in_hold] [dict get $now in_setup] [dict get $now out_hold] [dict get $now out_setup]]
}
close $report
utl::info FLW 947 "[dict size $leaves] SRAM clock leaves placed, leads [format %.1f [tcl::mathfunc::min {*}$leads]] to [format %.1f [tcl::mathfunc::max {*}$leads]] ps at SS"

# Trunk and upper levels at double spacing on M5 to M7. These are the clock nets that drive only
# buffers and gates; leaf nets keep the default rule. The width stays at the minimum: the kit's
# deck forbids an even multiple of it (M5.W.3, M6.W.3, M7.W.3), and the technology's width table
# allows only five times and more, onto which a via of the minimum width may not land.
create_ndr -name clock_upper -spacing {M5:M7 *2}
set upper_rule [$block findNonDefaultRule clock_upper]
set upper 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || !([string match BUF* [$master getName]] || [string match ICG* [$master getName]])} {
            set leaf 1
            break
        }
    }
    if {$leaf} continue
    $net setNonDefaultRule $upper_rule
    incr upper
}
utl::info FLW 948 "$upper upper clock nets on the double spacing rule"

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GUSSET_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the flow's wildcard for
# the weak xp cells bars. Each one does the work of two or three buffers on a scan path.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
