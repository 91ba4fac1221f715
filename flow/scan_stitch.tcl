# Scan stitching after global placement. Chains 0 to 14 take the clk_core flops and chain 15
# the clk_ring flops, each in placement order. SDFH has only QN, so every chain inverts.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains $::env(GUSSET_SCAN_CHAINS)
set max_length 800
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set drive_master [$db findMaster BUFx4_ASAP7_75t_L]

# Scan enable: the net behind scan_en's port buffer, which already feeds the clock gates
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 910 "scan_en drives no net" }
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set scan_enable [[$port_buffer findITerm Y] getNet]
    }
}

# Flops by clock domain, gated clocks included
set domain [dict create]
foreach clock {clk_core clk_ring} {
    foreach cell [all_registers -cells -clock $clock] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[dict exists $domain $inst]} { utl::error FLW 920 "[$inst getName] is clocked by both clocks" }
        dict set domain $inst $clock
    }
}
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domain $inst]} { utl::error FLW 921 "[$inst getName] has no clock" }
    if {[dict get $domain $inst] eq "clk_core"} { lappend core_flops $inst } else { lappend ring_flops $inst }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the core flops into equal columns west to east. Each column runs north to south
# down its west half and back up its east half, so both ends lie near the north pins.
proc order_column {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set down [lmap item [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    set up [lmap item [lrange $by_x $half end] { list [lindex $item 0] [lindex [centre [lindex $item 0]] 1] }]
    return [concat [lmap item [lsort -integer -decreasing -index 1 $down] { lindex $item 0 }] \
                   [lmap item [lsort -integer -index 1 $up] { lindex $item 0 }]]
}

# A synchronizer's first stage must feed only its second stage, so the second stage follows it
# directly in its chain, which also keeps every chain from ending on a first stage. The second
# stage is found by name: between the two sit the QN inverter and the synchronous reset gate,
# so they share no net. Only sync_cell has a register named stage1. Its second stage drives the
# output q and takes that name in synthesis.
set by_cell [dict create]
foreach inst [concat $core_flops $ring_flops] {
    if {[regexp {^(.*)\.(stage1|stage2|q)(\$.*)?$} [$inst getName] -> cell stage]} { dict set by_cell $cell $stage $inst }
}
set second_of [dict create]
dict for {cell stages} $by_cell {
    if {![dict exists $stages stage1]} continue
    set first [dict get $stages stage1]
    set next ""
    foreach stage {stage2 q} {
        if {[dict exists $stages $stage]} { set next [dict get $stages $stage] }
    }
    if {$next eq ""} { utl::error FLW 926 "no second stage for [$first getName]" }
    if {[dict get $domain $next] ne [dict get $domain $first]} { utl::error FLW 927 "[$next getName] is on another clock than its first stage" }
    dict set second_of $first $next
}
set seconds [dict values $second_of]
set core_flops [lmap inst $core_flops { if {$inst in $seconds} continue; set inst }]
set ring_flops [lmap inst $ring_flops { if {$inst in $seconds} continue; set inst }]

proc with_second_stages {chain second_of} {
    set result {}
    foreach inst $chain {
        lappend result $inst
        if {[dict exists $second_of $inst]} { lappend result [dict get $second_of $inst] }
    }
    return $result
}

set ordered {}
set sorted [lmap item [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 0] }]] { lindex $item 0 }]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend ordered [with_second_stages [order_column [lrange $sorted $first $last]] $second_of]
}
lappend ordered [with_second_stages [order_column $ring_flops] $second_of]
foreach chain $ordered {
    if {[llength $chain] > $max_length} { utl::error FLW 922 "a chain of [llength $chain] flops exceeds $max_length" }
}

# A port buffer placed inside the core next to the pin
proc port_buffer {block master bterm name} {
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - round(0.54 * $dbu)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set released {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set flops [lindex $ordered $chain]

    # Input port to the first SI, through a new port buffer
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
        $scan_in connect $in_net
    }
    set buffer [port_buffer $block $buffer_master $scan_in "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
    [$buffer findITerm Y] connect $previous

    foreach inst $flops {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Last QN to the output port through a new port buffer. The port's old net, which held
    # it low, is left to the sweep below.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} { lappend released [$scan_out getNet]; $scan_out disconnect }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    set buffer [port_buffer $block $buffer_master $scan_out "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net

    # The last flop's QN also drives its own logic, and its chain may end 100 um from the pin,
    # so a driver beside the flop takes the long wire. On the flop's net it stays one short
    # load, and repair can split the wire behind it like any other net (route-1 left 326 ps of
    # slew on chain 1's port buffer, driven straight from its flop).
    set last [lindex $flops end]
    set driver [odb::dbInst_create $block $drive_master "scan_out_drive_$chain"]
    lassign [centre $last] last_x last_y
    $driver setLocation $last_x $last_y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    set wire [odb::dbNet_create $block "scan_out_wire_$chain"]
    [$driver findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire

    set clock [expr {$chain < $core_chains ? "clk_core" : "clk_ring"}]
    puts $report "chain $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report

# Sweep the ties and port buffers that drove scan_out before, and their nets
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            utl::error FLW 924 "[$driver getName] ($master) drove a scan output"
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend released [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
utl::info FLW 925 "stitched [llength $ordered] chains: [lmap chain $ordered { llength $chain }]"
