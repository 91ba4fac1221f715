# Ports, resets and crossings shared by every mode (ps, fF). The mode file sets the budgets.

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set ring_side [at_mean_arrival clk_ring]

# West samples
set west_inputs [get_ports {rx_sample[*] rx_start}]
set_input_delay {*}$core_side -max $rx_input $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs

# East decoder interface
set east_outputs [get_ports {llr_data[*] llr_valid llr_first_burst llr_first_cw llr_onu_id[*]}]
set_output_delay {*}$core_side -max $llr_output $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs
set_input_delay {*}$core_side -max $dec_input [get_ports dec_cw_strobe]
set_input_delay {*}$core_side -min 0 [get_ports dec_cw_strobe]

# South descriptor
set south_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_side -max $desc_budget $south_inputs
set_input_delay {*}$core_side -min 0 $south_inputs
set_output_delay {*}$core_side -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core_side -min 0 [get_ports desc_ready]

# North ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_side -max $ring_budget $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max $ring_budget $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# North scan chains: 0 to 14 on clk_core, 15 on clk_ring
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max [expr {$scan_fraction * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_side -max [expr {$scan_fraction * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_core_n is asynchronous and feeds only its two-flop synchronizer, so it is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# The bound above replaces the hold check of an asynchronous pin
set_false_path -hold -from [get_ports rst_core_n]
# rst_ring_n is asynchronous and feeds only its two-flop synchronizer, so it is bounded to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
# The bound above replaces the hold check of an asynchronous pin
set_false_path -hold -from [get_ports rst_ring_n]

# Crossings. Every path between the two clocks either enters a sync_cell first stage or carries
# a held word (configuration, command, status) that is captured only after its request has
# passed a sync_cell. Both are bounded by one destination period. The bounds name the clocks,
# not the registers, so they survive the scan flop swap, which replaces every register.
# Ring to core: bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold relation exists between asynchronous clocks, and the bound above keeps the path timed
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: bounded to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists between asynchronous clocks, and the bound above keeps the path timed
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
