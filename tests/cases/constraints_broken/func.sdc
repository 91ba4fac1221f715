# Deliberately broken func constraints for the constraint check's own test: no port budgets
# (every output becomes an unconstrained endpoint) and a port that does not exist
create_clock -name clk_core -period 964.5 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_input_delay -clock clk_core 385 [get_ports rx_sampel*]
