# After the tree: SRAM clock pins on leaf buffers of their own, ahead of the flops, then the
# constraints again for the port budgets, and timing repair at both corners

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]

# An SRAM clock must arrive 40 to 100 ps ahead of the mean flop arrival. The 40 ps cover the
# SRAM's 50 ps input hold at FF; up to 100 ps the write inputs keep ample setup, since each is
# a register and a collar mux.
set lead_min 40.0
set lead_max 100.0
set reach_um 80.0

# A leaf's delay from its tap: the buffer into two SRAM clock pins (25 fF each) and the wire
set leaf_delay 35.0
set wire_ps_per_um 0.3

estimate_parasitics -placement

# Rise arrival at SS, midway between early and late
proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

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

# Flops' clock pins below each SRAM's original clock net, for its target arrival
proc flop_clock_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs by their original clock net, with the mean arrival of the flops and the tap points of
# the tree below it
set by_macro [dict create]
foreach entry $::gusset_macro_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend by_macro $inst_name [list $pin_name $net_name]
}

set mean_arrival [dict create]
set tree [dict create]
dict for {inst_name pins} $by_macro {
    set net_name [lindex $pins 0 1]
    if {[dict exists $tree $net_name]} continue
    set source [$block findNet $net_name]
    if {$source eq "NULL"} { utl::error FLW 940 "clock net $net_name of $inst_name is gone" }
    set nets [tree_nets $source]
    set flops [flop_clock_pins $nets]
    if {![llength $flops]} { utl::error FLW 941 "no flop below $net_name for $inst_name" }
    set total 0.0
    foreach pin $flops { set total [expr {$total + [rise_arrival [get_pins $pin]]}] }
    dict set mean_arrival $net_name [expr {$total / [llength $flops]}]

    # Every pin on a tree net is a tap
    set taps {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            lappend taps [list $net [pin_location $iterm] [rise_arrival $pin]]
        }
    }
    dict set tree $net_name $taps
}

# The tap that puts the SRAM's clock nearest the middle of its window
proc pick_tap {taps pin_x pin_y target delay per_um reach dbu} {
    set best ""
    set best_error 1e9
    foreach tap $taps {
        lassign $tap net location arrival
        lassign $location x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $reach} continue
        set error [expr {abs($arrival + $delay + $per_um * $distance - $target)}]
        if {$error < $best_error} { set best [list $net $arrival $distance]; set best_error $error }
    }
    return $best
}

proc sram_arrival {inst_name pins} {
    return [rise_arrival [get_pins "$inst_name/[lindex $pins 0 0]"]]
}

set leaves [dict create]
dict for {inst_name pins} $by_macro {
    set inst [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set target [expr {[dict get $mean_arrival $net_name] - ($lead_min + $lead_max) / 2}]
    lassign [pin_location [$inst findITerm [lindex $pins 0 0]]] pin_x pin_y
    set tap [pick_tap [dict get $tree $net_name] $pin_x $pin_y $target $leaf_delay $wire_ps_per_um $reach_um $dbu]
    if {$tap eq ""} { utl::error FLW 942 "no tree net within $reach_um um of $inst_name" }

    set leaf [odb::dbInst_create $block $leaf_master "${inst_name}_clock_leaf"]
    $leaf setLocation [expr {$pin_x - round(3.0 * $dbu)}] $pin_y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "${inst_name}_clock"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [lindex $tap 0]
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $pins { [$inst findITerm [lindex $pin 0]] connect $leaf_net }
    dict set leaves $inst_name [list $leaf $tap $target $pin_x $pin_y]
}
estimate_parasitics -placement

# Two rounds of correction for an SRAM outside its window, with the delay that its own leaf
# showed from its tap
set moved 0
for {set round 0} {$round < 2} {incr round} {
    set changed 0
    dict for {inst_name leaf_entry} $leaves {
        lassign $leaf_entry leaf tap target pin_x pin_y
        set pins [dict get $by_macro $inst_name]
        set lead [expr {[dict get $mean_arrival [lindex $pins 0 1]] - [sram_arrival $inst_name $pins]}]
        if {$lead >= $lead_min && $lead <= $lead_max} continue
        lassign $tap net tap_arrival distance
        set delay [expr {[sram_arrival $inst_name $pins] - $tap_arrival - $wire_ps_per_um * $distance}]
        set better [pick_tap [dict get $tree [lindex $pins 0 1]] $pin_x $pin_y $target $delay $wire_ps_per_um $reach_um $dbu]
        if {$better eq "" || [lindex $better 0] eq $net} continue
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [lindex $better 0]
        dict set leaves $inst_name [list $leaf $better $target $pin_x $pin_y]
        incr changed
    }
    if {!$changed} break
    incr moved $changed
    estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/sram_clocks.txt w]
puts $report [format "%-34s %-40s %8s %8s %8s" sram "tree net" flops sram lead]
set outside 0
dict for {inst_name leaf_entry} $leaves {
    set pins [dict get $by_macro $inst_name]
    set mean [dict get $mean_arrival [lindex $pins 0 1]]
    set seen [sram_arrival $inst_name $pins]
    set lead [expr {$mean - $seen}]
    if {$lead < $lead_min || $lead > $lead_max} { incr outside }
    puts $report [format "%-34s %-40s %8.1f %8.1f %8.1f" $inst_name [[lindex $leaf_entry 1 0] getName] $mean $seen $lead]
}
close $report
utl::info FLW 943 "[dict size $leaves] SRAM clock leaves placed, $moved moves in correction, $outside outside $lead_min to $lead_max ps ahead"

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(GUSSET_CONSTRAINTS)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
