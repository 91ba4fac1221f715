# Constraints of the small hand-off case, in the form of constraints/func.sdc (ps, fF)

create_clock -name clk_core -period 964.5 [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set ring_side [at_mean_arrival clk_ring]

set core_inputs [get_ports {rx_start desc_valid dec_cw_strobe}]
set_input_delay {*}$core_side -max 385 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set core_outputs [get_ports {desc_ready llr_valid}]
set_output_delay {*}$core_side -max 480 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

set_input_delay {*}$ring_side -max 4000 [get_ports ring_in_valid]
set_input_delay {*}$ring_side -min 0 [get_ports ring_in_valid]
set_output_delay {*}$ring_side -max 4000 [get_ports ring_out_valid]
set_output_delay {*}$ring_side -min 0 [get_ports ring_out_valid]
