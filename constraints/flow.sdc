# Implementation constraints: func periods and budgets with scan_en and the BIST select left free, so the flow
# repairs BIST paths and shift hold as well. Sign-off times the three modes with their own files.

if {[info exists ::env(GUSSET_CONSTRAINTS)]} {
    set constraints $::env(GUSSET_CONSTRAINTS)
} else {
    set constraints [file dirname [file normalize [info script]]]
}
set core_period 964.5
set ring_period 10000.0
source [file join $constraints common.sdc]

set rx_input 385
set desc_budget 480
set llr_output 627
set dec_input 627
set ring_budget 4000
set scan_fraction 0.4
source [file join $constraints interfaces.sdc]

# scan_en switches only at the 5 ns shift period, with 40% of it outside (mode shift). Against
# the core clock it gets the same 3 ns to its 8,600 SE pins: an input delay of the core period
# less those 3 ns. Without it, repair would build an at-speed enable tree that no mode needs.
set shift_period 5000.0
set scan_enable_budget [expr {(1.0 - $scan_fraction) * $shift_period}]
set_input_delay {*}$core_side -max [expr {$core_period - $scan_enable_budget}] [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
