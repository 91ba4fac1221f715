# Endpoints under each timing exception of one mode: the reset ports' bounds and the two
# clock-crossing bounds of interfaces.sdc, counted as setup endpoints with a path through them

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)
read_sdc $::env(GUSSET_ROOT)/constraints/$::env(GUSSET_MODE).sdc

proc count_endpoints {args} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint {*}$args] {
        lappend endpoints [get_full_name [$path_end pin]]
    }
    return [llength [lsort -unique $endpoints]]
}

set mode $::env(GUSSET_MODE)
set report [open $::env(GUSSET_OUT) w]
puts $report "mode\texception\tendpoints"
puts $report "$mode\tmax_delay from rst_core_n\t[count_endpoints -from [get_ports rst_core_n]]"
puts $report "$mode\tmax_delay from rst_ring_n\t[count_endpoints -from [get_ports rst_ring_n]]"
puts $report "$mode\tmax_delay clk_ring to clk_core\t[count_endpoints -from [get_clocks clk_ring] -to [get_clocks clk_core]]"
puts $report "$mode\tmax_delay clk_core to clk_ring\t[count_endpoints -from [get_clocks clk_core] -to [get_clocks clk_ring]]"
puts $report "$mode\tall setup endpoints\t[count_endpoints]"
close $report
