# Port timing of the hand-off views at a small top, from the abstract or flat

set view $::env(GUSSET_READBACK_VIEW)
set corner $::env(GUSSET_CORNER)
set views $::env(GUSSET_VIEWS)
set out $::env(GUSSET_OUT)
set groups {rx_ desc_ llr_ dec_ ring_}

# Top that passes every signal pin of the abstract straight to a port of its own
proc write_top {lef path} {
    set widths {}
    set directions {}
    set stream [open $lef]
    while {[gets $stream line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set use ""
            set direction ""
        } elseif {[regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
        } elseif {[regexp {^    USE (\S+) ;} $line -> use]} {
        } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
            if {$use in {POWER GROUND}} continue
            if {$direction ni {INPUT OUTPUT}} { error "pin $pin of $lef is $direction" }
            set bit -1
            if {![regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} { set base $pin }
            if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} { dict set widths $base [expr {$bit + 1}] }
            dict set directions $base [string tolower $direction]
        }
    }
    close $stream
    if {![dict size $widths]} { error "no signal pins in $lef" }

    set ports {}
    set connections {}
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend ports "    [dict get $directions $base] $range$base"
        lappend connections "        .$base\($base\)"
    }
    set stream [open $path w]
    puts $stream "// Written by flow/readback.tcl from $lef"
    puts $stream "module gusset_readback (\n[join $ports ",\n"]\n);\n"
    puts $stream "    gusset_llr u_block (\n[join $connections ",\n"]\n    );\n\nendmodule"
    close $stream
}

# Top constraints from the hand-off SDC. Port budgets count from the mean clock arrival at the
# block's registers, which the abstract cannot see, so every budget is given as a number from
# the top's clock edge, offset by the mean arrival that the flat session measured. Both sessions
# then read the same constraints, and their derates reach the model's delay arcs as the top's
# own OCV. Internal pins are kept for the flat netlist, or dropped for the abstract, whose model
# was written with them.
proc read_top_constraints {sdc arrivals view} {
    set stream [open $sdc]
    set text [string map {"\\\n" " "} [read $stream]]
    close $stream
    set clock_ports {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line] || $line eq "current_design gusset_llr"} continue
        regexp {^(\S+)} $line -> command
        switch -- $command {
            create_clock {
                regexp {\[get_ports \{(\S+)\}\]} $line -> port
                lappend clock_ports $port
                eval $line
            }
            set_clock_uncertainty - set_propagated_clock - set_max_delay - set_false_path - set_load {
                eval $line
            }
            set_driving_cell {
                if {![regexp {\[get_ports \{(\S+)\}\]$} $line -> port]} { error "unread line in $sdc: $line" }
                # The top's own tree drives the clock pins
                if {$port ni $clock_ports} { eval $line }
            }
            set_input_delay - set_output_delay {
                if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?( -reference_pin \[get_pins \{\S+\}\])? (\[get_ports \{\S+\}\])$} \
                        $line -> command budget clock side add reference ports]} {
                    error "unread line in $sdc: $line"
                }
                set offset [dict get $arrivals $clock]
                set delay [expr {$command eq "set_input_delay" ? $budget + $offset : $budget - $offset}]
                eval $command $delay -clock $clock -$side -add_delay $ports
            }
            set_case_analysis - set_timing_derate {
                if {[regexp {^(.*)\[get_pins \{(\S+)\}\]$} $line -> head pin]} {
                    if {$view eq "flat"} { eval $head [list [get_pins $pin]] }
                } else {
                    eval $line
                }
            }
            default {
                error "unread line in $sdc: $line"
            }
        }
    }
}

# Design. The flat reference is the block's own netlist as the top, because the small top passes
# every pin straight through, and OpenSTA does not join a net read with read_spef -path to the top
# net of the port it reaches. Under the small top, each port net of the block (clk_core to
# clk_core_trunk is 106 um) would lose its wire.
file mkdir $out
if {$view eq "flat"} {
    foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
    read_verilog $views/gusset_llr.v
    link_design gusset_llr
    read_spef $views/gusset_llr.spef
} else {
    set top $out/gusset_readback.v
    write_top $views/gusset_llr.lef $top
    foreach lef $::env(GUSSET_LEFS) { read_lef $lef }
    read_lef $views/gusset_llr.lef
    foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
    read_liberty -max $views/gusset_llr_$corner.lib
    read_liberty -min $views/gusset_llr_${corner}_early.lib
    read_verilog $top
    link_design gusset_readback
}

# Mean clock arrival at the block's registers, from the flat netlist
set arrival_file $out/arrival_$corner.tsv
if {$view eq "flat"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    create_clock -name clk_core -period 964.5 [get_ports clk_core]
    create_clock -name clk_ring -period 10000 [get_ports clk_ring]
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach clock {clk_core clk_ring} {
        dict set arrivals $clock [mean_clock_arrival $clock]
    }
    set stream [open $arrival_file w]
    dict for {clock arrival} $arrivals { puts $stream [format "%s\t%.3f" $clock $arrival] }
    close $stream
    foreach clock {clk_core clk_ring} { sta::delete_clock [sta::find_clock $clock] }
} else {
    set stream [open $arrival_file]
    set arrivals {}
    while {[gets $stream line] >= 0} { dict set arrivals {*}[split $line "\t"] }
    close $stream
}

read_top_constraints $views/gusset_llr_func.sdc $arrivals $view
if {$view eq "flat"} {
    # The SDC was read after the parasitics, so its loads count only once these are read again
    read_spef $views/gusset_llr.spef
}

report_units
report_checks -path_delay max -from [get_ports rx_start] -format full_clock_expanded
report_checks -path_delay min -from [get_ports rx_start] -format full_clock_expanded
report_checks -path_delay max -to [get_ports llr_valid] -format full_clock_expanded
report_checks -path_delay min -to [get_ports llr_valid] -format full_clock_expanded

# Worst setup and hold of each port group, from its inputs and to its outputs. A search frees
# the paths of the one before, so each is read at once.
proc worst_path {side args} {
    set path_end [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} { return {} }
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        if {![sta::is_clock $pin]} { set start [get_full_name $pin]; break }
    }
    return [list [sta::time_sta_ui [$path_end slack]] $start [get_full_name [$path_end pin]]]
}

set stream [open $out/${view}_$corner.tsv w]
puts $stream "group\tcheck\tslack_ps\tstart\tend"
foreach group $groups {
    set inputs [get_ports -quiet "$group*" -filter "direction == input"]
    set outputs [get_ports -quiet "$group*" -filter "direction == output"]
    if {![llength $inputs] && ![llength $outputs]} { error "no ports $group*" }
    foreach {check side} {setup max hold min} {
        set found {}
        if {[llength $inputs]} { lappend found [worst_path $side -from $inputs] }
        if {[llength $outputs]} { lappend found [worst_path $side -to $outputs] }
        set found [lsort -real -index 0 [lsearch -all -inline -not $found {}]]
        if {![llength $found]} { error "no $check path for the ports $group*" }
        puts $stream [format "%s\t%s\t%.2f\t%s\t%s" $group $check {*}[lindex $found 0]]
    }
}
close $stream

# Model against flat, in ps. A positive difference is slack that the model shows and the flat
# netlist does not.
if {$view eq "model"} {
    set bound $::env(GUSSET_READBACK_BOUND)
    set flat {}
    set stream [open $out/flat_$corner.tsv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line "\t"] group check slack
        dict set flat $group $check $slack
    }
    close $stream
    set stream [open $out/model_$corner.tsv]
    gets $stream
    set compare [open $out/compare_$corner.tsv w]
    puts $compare "corner\tgroup\tcheck\tflat_ps\tmodel_ps\tdifference_ps\tverdict"
    while {[gets $stream line] >= 0} {
        lassign [split $line "\t"] group check slack
        if {![dict exists $flat $group $check]} { error "no flat $check slack of $group" }
        set reference [dict get $flat $group $check]
        set difference [expr {$slack - $reference}]
        set verdict [expr {abs($difference) <= $bound ? "PASS" : "FAIL"}]
        puts $compare [format "%s\t%s\t%s\t%.2f\t%.2f\t%+.2f\t%s" $corner $group $check $reference $slack $difference $verdict]
    }
    close $stream
    close $compare
}
