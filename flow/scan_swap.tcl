# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt. OpenROAD's
# scan_replace fails on ASAP7, so the swap is done in odb. SE and SI stay open until the chains
# are stitched after global placement, so the 9,000-pin enable does not steer the placer.

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} { utl::error FLW 911 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]" }

    # dbInst swapMaster needs equal pin lists, so the scan flop is a new instance that
    # takes over the name, place and nets
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

# Any other flop type would stay out of the chains
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
        utl::error FLW 912 "[$inst getName] is a $name, which has no scan twin here"
    }
}
utl::info FLW 913 "scan swap: $swapped flops now SDFH"
