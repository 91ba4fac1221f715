# Release 1.4 ECO on release 1.3's final database: desc_ready is gated with the core reset, so
# that it is low at the edge at which a reset takes effect. Two cells are added beside the port
# buffer, and only the nets that changed are routed again.

set start $::env(GUSSET_START)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]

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

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1101 "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Setup and hold slack of the paths that start at one register, worst of both corners
proc register_slack {inst} {
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -from $pins -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} { utl::error FLW 1102 "no $kind path from [$inst getName] at $corner" }
            dict set slacks $kind $corner [expr {[[lindex $paths 0] slack] * 1e12}]
        }
    }
    return $slacks
}

# Setup and hold slack of the paths into desc_ready, worst of both corners
proc port_slack {} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -to [get_ports desc_ready] -path_delay $delay -corner $corner -group_path_count 1]
            if {![llength $paths]} { utl::error FLW 1118 "no $kind path to desc_ready at $corner" }
            dict set slacks $kind $corner [expr {[[lindex $paths 0] slack] * 1e12}]
        }
    }
    return $slacks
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
set before [figures]
utl::info FLW 1103 "start: setup [format %.2f [dict get $before setup]] ps, hold [format %.2f [dict get $before hold]] ps ([elapsed] s)"

# The registers by the name that the RTL gives them
set start_cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        dict set registers [string map {\\ ""} [lindex [split [$inst getName] $] 0]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { utl::error FLW 1104 "register $name is not in the database" }
    return [dict get $::registers $name]
}

# The BIST select's own paths, timed here as the flow's constraints leave it free
set select [register u_mbist_ctrl.bist_sel]
set select_before [register_slack $select]
set port_before [port_slack]
utl::info FLW 1105 "BIST select [$select getName]: $select_before"

# desc_ready leaves through its port buffer, whose input carries the RTL's desc_ready_q & core_ready
set port_net [[$block findBTerm desc_ready] getNet]
if {[llength [$port_net getITerms]] != 1} { utl::error FLW 1106 "desc_ready has no single port buffer" }
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} { utl::error FLW 1107 "desc_ready is driven by [[$port_buffer getMaster] getName]" }
set ready_net [pin_net $port_buffer A]
set near [center $port_buffer]

# The reset's buffer tree reaches the south edge late (run ready-1: the branch nearest to the
# port buffer missed the port's budget by 88 ps at placement), so the reset gets a branch of
# its own: a buffer beside the synchronizer, whose net repair then buffers down to the gate. The
# synchronizer keeps only QN, which is the active-high reset.
set synchronizer [register u_reset_core.u_sync.q]
set reset_root [pin_net $synchronizer QN]
# desc_ready = ready & ~reset, as NOR2(~ready, reset): the reset takes one gate
remove_fillers
global_route -start_incremental
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco_ready_inverter]
set gate [odb::dbInst_create $block [$db findMaster NOR2x2_ASAP7_75t_L] eco_ready_gate]
set ready_n [odb::dbNet_create $block eco_ready_ready_n]
set gated [odb::dbNet_create $block eco_ready_gated]
[$inverter findITerm A] connect $ready_net
[$inverter findITerm Y] connect $ready_n
[$gate findITerm A] connect $ready_n
set tap [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_ready_reset_tap]
set reset_net [odb::dbNet_create $block eco_ready_reset]
[$tap findITerm A] connect $reset_root
[$tap findITerm Y] connect $reset_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $gated
set new_cells [list $inverter $gate $tap]

# Legal places beside the port buffer, with every start cell locked where it is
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
    lassign [expr {$inst eq $tap ? [center $synchronizer] : $near}] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize

# Repair of the new paths only, with the start's cells kept as they are
# Repair may buffer only the new nets: rebuffering a start net would move start cells' pins
set start_nets {}
foreach net [$block getNets] {
    if {[string match eco_ready_* [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend start_nets $net
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set placed [figures]
report_checks -to [get_ports desc_ready] -format full_clock_expanded -fields {cap slew fanout}
utl::info FLW 1109 "placed: setup [format %.2f [dict get $placed setup]] ps, hold [format %.2f [dict get $placed hold]] ps ([elapsed] s)"
repair_design -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
legalize
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $start_nets { $net setDoNotTouch 0 }
set repaired [figures]
report_checks -to [get_ports desc_ready] -format full_clock_expanded -fields {cap slew fanout}
utl::info FLW 1110 "repaired: setup [format %.2f [dict get $repaired setup]] ps, hold [format %.2f [dict get $repaired hold]] ps ([elapsed] s)"

# No start cell may have moved or changed, and no register may have been added
set moved {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        if {[[$inst getMaster] isSequential]} { utl::error FLW 1111 "register $name added" }
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} { utl::error FLW 1112 "[llength $moved] start cells moved or changed: [lrange $moved 0 9]" }

# The scan chains are those of the start
file copy -force $::env(GUSSET_START_CHAINS) $reports/scan_chains.txt

# Nets to route: every net with a new pin, and every net with a wire on M1 or M2 over a new cell
set new_boxes {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rewired {}
set crossing 0
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set fresh [expr {[$net getWire] eq "NULL"}]
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} { set fresh 1; break }
    }
    if {!$fresh} {
        $path_itr begin [$net getWire]
        while {!$fresh && [$path_itr getNextPath $path]} {
            while {!$fresh && [$path_itr getNextShape $path_shape]} {
                if {[[$path_shape cget -layer] getName] ni {M1 M2}} continue
                set shape [$path_shape cget -shape]
                foreach box $new_boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {[$shape xMin] < $bx1 && [$shape xMax] > $bx0 && [$shape yMin] < $by1 && [$shape yMax] > $by0} {
                        set fresh 1
                        incr crossing
                        break
                    }
                }
            }
        }
    }
    if {!$fresh} continue
    lappend rewired [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 1113 "[llength $added] cells added, [llength $rewired] nets to route, $crossing of them for wires over new cells ([elapsed] s)"
global_route -end_incremental
write_db $results/6_0_ready_placed.odb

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
set route_args [list -output_drc $reports/6_ready_drc.rpt -droute_end_iter 64 -verbose 1]
set retried {}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    if {!$failed} break
    set stuck [stuck_nets $route_log]
    if {$attempt >= 3 || ![llength $stuck]} { utl::error FLW 1114 "detailed routing failed on attempt $attempt: $message" }
    foreach net $stuck {
        lappend retried [$net getName]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::warn FLW 1115 "DRT-1231 on [llength $stuck] nets, routing again without their wires"
}
set violations [detailed_route_num_drvs]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$violations > 0} {
    write_db $results/6_1_fill-failed.odb
    utl::error FLW 1116 "detailed routing ended with $violations violations, see $reports/6_ready_drc.rpt"
}
write_db $results/6_1_fill.odb

# Timing on the extraction of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_ready.spef
read_spef -corner slow $results/6_ready.spef
read_spef -corner fast $results/6_ready.spef
set after [figures]
set select_after [register_slack $select]
set port_after [port_slack]
set faults {}
if {[dict get $after setup] < 0 || [dict get $after hold] < 0} {
    lappend faults "setup [format %.2f [dict get $after setup]] ps, hold [format %.2f [dict get $after hold]] ps"
}
foreach key {slew_pins cap_pins fanout_pins} {
    if {[dict get $after $key] > 0} { lappend faults "[dict get $after $key] $key over" }
}

# Record
set record [open $reports/6_ready.txt w]
puts $record "desc_ready ECO on $start/6_final.odb, [elapsed] s at [thread_count] threads"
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
puts $record ""
puts $record "Paths from the BIST select [$select getName] (ps), start extracted and after route extracted"
foreach kind {setup hold} {
    foreach corner {slow fast} {
        puts $record [format "  %-6s %-5s %10.2f %10.2f" $kind $corner \
            [dict get $select_before $kind $corner] [dict get $select_after $kind $corner]]
    }
}
puts $record ""
puts $record "Paths into desc_ready (ps), start extracted and after route extracted"
foreach kind {setup hold} {
    foreach corner {slow fast} {
        puts $record [format "  %-6s %-5s %10.2f %10.2f" $kind $corner \
            [dict get $port_before $kind $corner] [dict get $port_after $kind $corner]]
    }
}
close $record
set file [open $reports/6_ready.txt]
puts [read $file]
close $file
if {[llength $faults]} {
    file rename -force $results/6_1_fill.odb $results/6_1_fill-failed.odb
    utl::error FLW 1117 "the ECO's result fails: [join $faults {; }] (see $reports/6_ready.txt)"
}
