# Paths from the BIST select register in mode mbist at one corner, on a routed database and its
# extraction

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)
read_sdc $::env(GUSSET_ROOT)/constraints/mbist.sdc
read_spef $::env(GUSSET_SPEF)
set_propagated_clock [all_clocks]

set select [gusset_registers *u_mbist_ctrl*bist_sel*]
if {[llength $select] != 1} { error "expected one BIST select register, found [llength $select]" }
set outputs [get_pins -of_objects $select -filter "direction == output"]

report_checks -from $outputs -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -from $outputs -path_delay min -fields {fanout slew}

# Worst slack each way, and how many endpoints the select reaches
set report [open $::env(GUSSET_OUT) w]
puts $report "corner\tcheck\tslack_ps\tendpoint\tendpoints"
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $outputs -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} { error "no $check path from [get_full_name $select]" }
    set worst [lindex $ends 0]
    puts $report [format "%s\t%s\t%.1f\t%s\t%d" $::env(GUSSET_CORNER) $check [sta::time_sta_ui [$worst slack]] \
        [get_full_name [$worst pin]] [llength $ends]]

    # The same at the SRAM inputs alone, where the collars switch
    set sram_ends {}
    foreach end $ends {
        if {[string match fake* [get_property [[$end pin] instance] ref_name]]} { lappend sram_ends $end }
    }
    if {![llength $sram_ends]} { error "no $check path from [get_full_name $select] to an SRAM" }
    set worst [lindex $sram_ends 0]
    puts $report [format "%s\t%s at SRAMs\t%.1f\t%s\t%d" $::env(GUSSET_CORNER) $check [sta::time_sta_ui [$worst slack]] \
        [get_full_name [$worst pin]] [llength $sram_ends]]
}
close $report
