# Mode mbist: March test of every SRAM at the core clock

set constraints [file dirname [file normalize [info script]]]
set core_period 964.5
set ring_period 10000.0
source [file join $constraints common.sdc]

# BIST mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
set bist_select [gusset_registers *u_mbist_ctrl*bist_sel*]
# BIST mode: the BIST select register holds 1, so the collars drive every SRAM
foreach pin [get_pins -of_objects $bist_select -filter "direction == output"] {
    # The flop keeps only QN after the scan swap (DFFHQN before it), which carries the inverse
    set_case_analysis [expr {[get_property $pin lib_pin_name] ne "QN"}] $pin
}

# Port budgets (interface budgets of the specification)
set rx_input 385
set desc_budget 480
set llr_output 627
set dec_input 627
set ring_budget 4000
set scan_fraction 0.4
source [file join $constraints interfaces.sdc]
