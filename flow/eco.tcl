# ECO on the routed database: repair with extracted parasitics, then place and route what changed

set routed $::env(GUSSET_ROUTED)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
set block ""

proc elapsed {} { return [expr {[clock seconds] - $::started}] }

# Worst figures over both corners, in ps. The limit checks are asked in the order of the stock
# metrics report, because counting fanout violations first crashed in CheckFanouts::check.
proc figures {} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set slew_slack [sta::max_slew_check_slack]
    set slew_limit [sta::max_slew_check_limit]
    sta::max_fanout_check_slack
    sta::max_capacitance_check_slack
    return [dict create \
        setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
        slew [expr {$slew_limit - $slew_slack}] slew_limit $slew_limit \
        slew_pins [sta::max_slew_violation_count] fanout_pins [sta::max_fanout_violation_count] \
        cap_pins [sta::max_capacitance_violation_count]]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A net's pins with the master and place of each cell, so a resized or moved cell changes it
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

# The wire's encoded path, entry by entry. (Its getLength comes back from Tcl as a pointer
# string, which differs on every call, so it cannot serve as a signature.)
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set shape {}
    set entries [$wire count]
    for {set i 0} {$i < $entries} {incr i} { lappend shape [$wire getOpcode $i] [$wire getData $i] }
    return $shape
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Nets named in the router's DRT-1231 messages, by net name or by a pin of the net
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

# Libraries of both corners, the database and its constraints
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# We start from 6_1_fill.odb, which the final report reads. The platform adds no metal fill
# (USE_FILL is off), so this is the routed database with its filler cells.
read_db $routed/6_1_fill.odb
read_sdc $routed/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics of each corner. ASAP7 has one rule set, so both read the same file.
read_spef -corner slow $routed/6_final.spef
read_spef -corner fast $routed/6_final.spef

# Nets that repair touches get placement estimates, and every other net keeps its extracted
# parasitics. Setting the source alone re-estimates nothing, unlike estimate_parasitics.
est::set_parasitics_src placement

set before [figures]
utl::info FLW 960 "before: setup [format %.2f [dict get $before setup]] ps, hold [format %.2f [dict get $before hold]] ps, worst slew [format %.2f [dict get $before slew]] ps, [dict get $before slew_pins] slew, [dict get $before cap_pins] capacitance and [dict get $before fanout_pins] fanout pins over ([elapsed] s)"

remove_fillers

# Cells and nets as routed
set cells [dict create]
foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
set pins_before [dict create]
set wires_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
}

# Repair at SS and FF
global_route -start_incremental
repair_design -verbose
# Only real violations are repaired here: the flow's own repair keeps its margins
# (HOLD_SLACK_MARGIN), and a database that meets every limit keeps its routing untouched
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
set repaired [figures]

# New and resized cells are legalized around the others, which stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# What changed
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized "$name [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
    }
}
set removed {}
dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} { lappend removed "$name [lindex $state 0]" }
}

# The wires of every net whose pins changed or moved go, and the router draws them again
set rewired {}
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    lappend rewired $name
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 961 "[llength $added] cells added, [llength $resized] resized, [llength $removed] removed, [llength $rewired] nets to route ([elapsed] s)"

global_route -end_incremental

# Detailed routing. On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on nets that we did not touch. Their wires go too, and the router runs again.
set route_args [list -output_drc $reports/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
set retried {}
set attempt 0
set violations 0
# A database that repair left unchanged keeps its routing: the router reruns its passes over
# the whole block however small the change (about 40 minutes at 4 threads on route-1)
for {set attempt 1} {[llength $rewired] > 0} {incr attempt} {
    set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    if {!$failed} break
    set stuck [stuck_nets $route_log]
    if {$attempt >= 3 || ![llength $stuck]} {
        utl::error FLW 962 "detailed routing failed on attempt $attempt: $message"
    }
    foreach net $stuck {
        lappend retried [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 963 "DRT-1231 on [llength $stuck] nets, routing again without their wires"
}
if {[llength $rewired]} {
    set violations [detailed_route_num_drvs]
} else {
    set violations 0
}

# A net whose wires went after DRT-1231 can be left with a few shorts that the router's own
# passes keep (route-7: a scan-enable net of 53 pins, 16 violations over 60 passes). The wires
# of every signal net in the violation report then go too, and the router runs again, twice
# at most.
set cleanups 0
while {$violations > 0 && $cleanups < 2} {
    incr cleanups
    set offenders [dict create]
    set report_file [open $reports/6_eco_drc.rpt]
    foreach line [split [read $report_file] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set offenders $name $net
        }
    }
    close $report_file
    if {![dict size $offenders]} break
    dict for {name net} $offenders {
        lappend retried $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 966 "$violations router violations, routing [dict size $offenders] nets in them again"
    set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    if {$failed} { utl::error FLW 967 "detailed routing failed in cleanup $cleanups: $message" }
    set violations [detailed_route_num_drvs]
}
if {![llength $rewired]} {
    set attempt 0
    utl::info FLW 965 "repair changed no net, so detailed routing is skipped"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {$violations > 0} {
    write_db $results/6_1_fill-failed.odb
    utl::error FLW 964 "detailed routing ended with $violations violations, see $reports/6_eco_drc.rpt"
}
write_db $results/6_1_fill.odb

# Nets whose wiring the router changed besides those it was given
set moved {}
foreach net [signal_nets] {
    set name [$net getName]
    if {$name in $rewired || $name in $retried || ![dict exists $wires_before $name]} continue
    if {[dict get $wires_before $name] ne [wire_shape $net]} { lappend moved $name }
}

# Timing again on the extraction of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_eco.spef
read_spef -corner slow $results/6_eco.spef
read_spef -corner fast $results/6_eco.spef
set after [figures]

# Record
set record [open $reports/6_eco.txt w]
puts $record "ECO on $routed/6_1_fill.odb, [elapsed] s at [thread_count] threads"
puts $record ""
puts $record "Cells added: [llength $added]"
foreach line $added { puts $record "  $line" }
puts $record "Cells resized: [llength $resized]"
foreach line $resized { puts $record "  $line" }
puts $record "Cells removed: [llength $removed]"
foreach line $removed { puts $record "  $line" }
puts $record "Nets routed again: [llength $rewired] with new or moved pins, [llength $retried] after DRT-1231"
foreach name [concat $rewired $retried] { puts $record "  $name" }
puts $record "Other nets whose wiring the router changed: [llength $moved]"
puts $record "Router violations: $violations after $attempt attempts and $cleanups cleanup rounds"
puts $record ""
puts $record [format "%-24s %12s %14s %12s" figure before "after repair" "after route"]
puts $record [format "%-24s %12s %14s %12s" "" extracted estimated extracted]
foreach {key label} {setup "setup WNS (ps)" hold "hold WNS (ps)" slew "worst slew (ps)" slew_pins "slew pins over" cap_pins "capacitance pins over" fanout_pins "fanout pins over"} {
    set row [list $label]
    foreach figure [list $before $repaired $after] {
        set value [dict get $figure $key]
        lappend row [expr {[string is integer $value] ? $value : [format %.2f $value]}]
    }
    puts $record [format "%-24s %12s %14s %12s" {*}$row]
}
puts $record "Slew limit [format %.1f [dict get $after slew_limit]] ps at the worst pin"
close $record

set file [open $reports/6_eco.txt]
puts [read $file]
close $file
