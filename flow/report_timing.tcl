# Placed timing of one mode at the slow corner, with placement parasitics

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)
read_sdc $::env(GUSSET_ROOT)/constraints/$::env(GUSSET_MODE).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_units
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew input_pins}
report_checks -path_delay min -group_path_count 3 -fields {fanout slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints with their launching register or port and logic depth (cells on the data path)
set report [open $::env(GUSSET_OUT) w]
puts $report "slack_ps\tlevels\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
    set data_pins {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {![llength $data_pins] && [sta::is_clock $pin]} continue
        lappend data_pins $pin
    }
    set first [lindex $data_pins 0]
    set start [expr {[$first is_top_level_port] ? [get_full_name $first] : [get_full_name [$first instance]]}]
    set cells {}
    foreach pin $data_pins {
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        if {$instance ni $cells} { lappend cells $instance }
    }
    set levels [expr {[llength $cells] - ([$first is_top_level_port] ? 0 : 1) - ([[$path_end pin] is_top_level_port] ? 0 : 1)}]
    puts $report [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$path_end slack]] $levels $start [get_full_name [$path_end pin]]]
}
close $report
