# Mode mbist: March test of every SRAM at the core clock

set constraints [file dirname [file normalize [info script]]]
set core_period 964.5
set ring_period 10000.0
source [file join $constraints common.sdc]

# BIST mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# The BIST select is left free. It rises at the start of a run and falls at its end, and in the
# cycle after each switch every collar passes its new source to its SRAM, so the select's own
# paths, the March traffic and the functional traffic through the collars are all timed here.

# Port budgets (interface budgets of the specification)
set rx_input 385
set desc_budget 480
set llr_output 627
set dec_input 627
set ring_budget 4000
set scan_fraction 0.4
source [file join $constraints interfaces.sdc]
