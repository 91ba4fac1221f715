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

set_input_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
