# Mode shift: scan shift and capture at 200 MHz on both clocks

set constraints [file dirname [file normalize [info script]]]
set core_period 5000.0
set ring_period 5000.0
source [file join $constraints common.sdc]

# Port budgets: every port, scan or functional, gets 40% of the 5 ns period
set scan_fraction 0.4
set rx_input [expr {$scan_fraction * $core_period}]
set desc_budget $rx_input
set llr_output $rx_input
set dec_input $rx_input
set ring_budget [expr {$scan_fraction * $ring_period}]
source [file join $constraints interfaces.sdc]

# scan_en is timed as an input, so both the shift and the capture paths are timed. It is
# given against both clocks, so the ring chain's SE pins keep a hold check of their own.
set_input_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_side -min 0 [get_ports scan_en]
set_input_delay {*}$ring_side -max [expr {$scan_fraction * $ring_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_side -min 0 -add_delay [get_ports scan_en]
