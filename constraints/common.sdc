# Clocks and derates shared by every mode (ps, fF). The mode file sets core_period and ring_period.

# Registers by instance name; an empty match is an error, not a silent no-op
proc gusset_registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Ring clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% instead of 5%
set sram_views [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late 1.10 -cell_delay $sram_views
