# Scan order by clock leaf, once the tree is built. Chains are stitched after global placement
# in placement order, which hops between leaf nets at about every third flop. A hop between
# two leaves carries the OCV derates on both leaves' own clock paths, so nearly every one fails
# hold at FF and takes a delay cell, while a hop between two flops of one leaf passes. Each
# chain keeps its flops, its first and last flop and its synchronizer pairs, and its middle is
# put in order leaf by leaf, nearest first.

proc reorder_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flop whose SI pin is on a net, if any
proc reorder_next {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A chain's flops in order from its head net. A chain that reaches an SI pin through anything
# but a flop's QN net is left as it is.
proc reorder_chain {head} {
    set flops {}
    set net $head
    while {1} {
        set next [reorder_next $net]
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    return $flops
}

# Nearest-neighbour path through items {key location}, from a location
proc reorder_path {items from} {
    set path {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $items]} {incr index} {
            set distance [reorder_distance $from [lindex $items $index 1]]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
        }
        set item [lindex $items $best]
        lappend path [lindex $item 0]
        set from [lindex $item 1]
        set items [lreplace $items $best $best]
    }
    return $path
}

proc reorder_scan {chains} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after 0
    set kept 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set head [$block findNet "scan_chain_${chain}_head"]
        if {$head eq "NULL"} { utl::error FLW 970 "no head net for scan chain $chain" }
        set flops [reorder_chain $head]
        set tail [[[$block findInst "scan_out_drive_$chain"] findITerm A] getNet]
        if {[llength $flops] < 4 || [[[lindex $flops end] findITerm QN] getNet] ne $tail} {
            utl::warn FLW 971 "scan chain $chain is not a plain chain of flops; its order is kept"
            incr kept
            continue
        }

        # Units: a synchronizer's first stage stays with the flop after it
        set units {}
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set inst [lindex $flops $index]
            if {[regexp {\.stage1(\$.*)?$} [$inst getName]] && $index + 1 < [llength $flops]} {
                lappend units [list $inst [lindex $flops [incr index]]]
            } else {
                lappend units [list $inst]
            }
        }
        set first [lindex $units 0]
        set last [lindex $units end]

        # Middle units by the leaf net of their first flop's clock pin
        set groups [dict create]
        foreach unit [lrange $units 1 end-1] {
            dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
        }
        set centres {}
        dict for {leaf members} $groups {
            set x 0
            set y 0
            foreach unit $members {
                lassign [reorder_location [lindex $unit 0]] unit_x unit_y
                incr x $unit_x
                incr y $unit_y
            }
            lappend centres [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
        }
        set order [list $first]
        set from [reorder_location [lindex $first end]]
        foreach leaf [reorder_path $centres $from] {
            set members [lmap unit [dict get $groups $leaf] { list $unit [reorder_location [lindex $unit 0]] }]
            foreach unit [reorder_path $members $from] {
                lappend order $unit
                set from [reorder_location [lindex $unit end]]
            }
        }
        lappend order $last

        # Hops between leaves, before and after
        set new_flops [concat {*}$order]
        if {[llength $new_flops] != [llength $flops]} { utl::error FLW 972 "scan chain $chain lost flops in its new order" }
        foreach list [list $flops $new_flops] counter {hops_before hops_after} {
            for {set index 1} {$index < [llength $list]} {incr index} {
                if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
                    incr $counter
                }
            }
        }

        # Each SI onto the QN net of the flop before it
        for {set index 1} {$index < [llength $new_flops]} {incr index} {
            set scan_in [[lindex $new_flops $index] findITerm SI]
            $scan_in disconnect
            $scan_in connect [[[lindex $new_flops [expr {$index - 1}]] findITerm QN] getNet]
        }
    }
    utl::info FLW 973 "scan hops between clock leaves: $hops_before before, $hops_after after ($kept chains kept)"
}
