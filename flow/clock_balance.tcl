# Trim of the core tree after the tree builder, which balances its levels by wire length and
# the gated branches only roughly. The buffers above the leaves go to the middle of their
# leaves, each clock gate is sized so that its registers' mean meets the ungated mean, and
# every leaf buffer is then sized towards one common target for its registers' mean.
#
# A swap of master drops the estimated parasitics of the nets on the cell, so every trial is
# followed by a fresh estimate of the whole design (5 to 10 s), and the leaves move one size a
# round, all together.

set ::balance_buffers {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# Clock gates may take any of the kit's three threshold voltages, since a gate is one cell for
# hundreds of registers
set ::balance_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set ::balance_vt _ASAP7_75t_L

# No register clock pin may see more slew than this at SS, and a leaf within the tolerance of
# the target is left alone
set ::balance_slew_limit 60.0
set ::balance_tolerance 3.0
set ::balance_quantile 0.85

proc balance_arrival {pin} { return [get_property $pin arrival_max_rise] }

proc balance_master {name} {
    set master [[ord::get_db] findMaster $name$::balance_vt]
    if {$master eq "NULL"} { utl::error FLW 980 "no master $name$::balance_vt" }
    return $master
}

# Register clock pins of clk_core, by the buffer or gate that drives their net
proc balance_leaves {} {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend leaves [[$driver getInst] getName] $pin
    }
    return $leaves
}

proc balance_mean {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [balance_arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

proc balance_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max_rise])}] }
    return $worst
}

# The leaves that sit below a clock gate
proc balance_gate_pins {gate leaves} {
    set block [ord::get_db_block]
    set pins {}
    dict for {leaf leaf_pins} $leaves {
        set driver [$block findInst $leaf]
        set guard 0
        while {$driver ne "NULL" && $driver ne $gate && [incr guard] < 20} {
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set above [[$driver findITerm $input] getNet]
            set driver [expr {$above eq "NULL" || [$above getFirstOutput] eq "NULL" ? "NULL" : [[$above getFirstOutput] getInst]}]
        }
        if {$driver eq $gate} { lappend pins {*}$leaf_pins }
    }
    return $pins
}

proc balance_tree {rounds} {
    set block [ord::get_db_block]
    set leaves [balance_leaves]

    # Leaf buffers of the tree builder; gates that drive registers directly keep their size
    set trimmed [dict create]
    dict for {leaf pins} $leaves {
        set inst [$block findInst $leaf]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf_* $leaf]} {
            dict set trimmed $leaf $pins
        }
    }

    # Each buffer of the level above the leaves goes to the middle of its leaves' bounding box.
    # The tree builder places it on its own H-tree point, which can leave a leaf 40 um out on a
    # star net while its siblings sit beside it.
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set box {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal] || ![string match clkbuf_leaf_* [[$iterm getInst] getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {![llength $box]} { set box [list $x $y $x $y] }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        if {![llength $box]} continue
        lassign $box x0 y0 x1 y1
        lassign [$inst getLocation] x y
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        if {abs($centre_x - $x) + abs($centre_y - $y) < 5 * [$block getDbUnitsPerMicron]} continue
        $inst setLocation $centre_x $centre_y
        incr moved
    }
    estimate_parasitics -placement
    utl::info FLW 987 "$moved buffers above the leaves moved to the middle of their leaves"

    # Clock gates, each sized so that the mean of its registers comes nearest the ungated mean
    set gated [dict create]
    foreach name $::gusset_clock_gates {
        foreach pin [balance_gate_pins [$block findInst $name] $leaves] { dict set gated $pin 1 }
    }
    set ungated {}
    dict for {leaf pins} $leaves {
        foreach pin $pins {
            if {![dict exists $gated $pin]} { lappend ungated $pin }
        }
    }
    foreach name $::gusset_clock_gates {
        set gate [$block findInst $name]
        set pins [balance_gate_pins $gate $leaves]
        if {![llength $pins]} continue
        set best ""
        set best_error 1e9
        foreach size $::balance_gates {
            $gate swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs([balance_mean $pins] - [balance_mean $ungated])}]
            if {$error < $best_error} { set best $size; set best_error $error }
        }
        $gate swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        utl::info FLW 981 "clock gate $name: $best, mean [format %.1f [balance_mean $pins]] ps, ungated [format %.1f [balance_mean $ungated]] ps"
    }

    # The target lies among the late leaves, at the 85th percentile of the registers' leaf means.
    # A leaf is slowed further than it is sped up, since a larger buffer loads its parent net.
    set weighted {}
    dict for {leaf pins} $leaves {
        set mean [balance_mean $pins]
        foreach pin $pins { lappend weighted $mean }
    }
    set weighted [lsort -real $weighted]
    set target [lindex $weighted [expr {int($::balance_quantile * ([llength $weighted] - 1))}]]
    utl::info FLW 982 [format "leaf target %.1f ps" $target]

    # Rounds of one size step, in drive strength, for each leaf off the target. A step that
    # breaks the slew limit is taken back, and that size becomes the leaf's floor. Each round
    # reads every leaf before it swaps any, since a swap drops its parent net's parasitics.
    set floor [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        set moves {}
        dict for {leaf pins} $trimmed {
            set inst [$block findInst $leaf]
            set index [lsearch $::balance_buffers [string map [list $::balance_vt ""] [[$inst getMaster] getName]]]
            if {$index < 0} continue
            if {[balance_worst_slew $pins] > $::balance_slew_limit} {
                if {$index + 1 < [llength $::balance_buffers]} {
                    dict set floor $leaf [expr {$index + 1}]
                    lappend moves $inst [expr {$index + 1}]
                }
                continue
            }
            set error [expr {[balance_mean $pins] - $target}]
            if {abs($error) <= $::balance_tolerance} continue
            set step [expr {$error > 0 ? $index + 1 : $index - 1}]
            if {$step < 0 || $step >= [llength $::balance_buffers]} continue
            if {[dict exists $floor $leaf] && $step < [dict get $floor $leaf]} continue
            lappend moves $inst $step
        }
        foreach {inst step} $moves { $inst swapMaster [balance_master [lindex $::balance_buffers $step]] }
        estimate_parasitics -placement
        set means [lmap {leaf pins} $trimmed { balance_mean $pins }]
        utl::info FLW 983 [format "leaf trim round %d: %d leaf buffers resized, leaf means %.1f to %.1f ps" $round \
            [expr {[llength $moves] / 2}] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
        if {![llength $moves]} break
    }

    # Late arrivals at SS after the trim
    set means {}
    set latest 0.0
    set earliest 1e9
    dict for {leaf pins} $leaves {
        lappend means [balance_mean $pins]
        foreach pin $pins {
            set arrival [balance_arrival $pin]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    utl::info FLW 984 [format "leaf means %.1f to %.1f ps against %.1f, registers %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $earliest $latest]
    return $target
}
