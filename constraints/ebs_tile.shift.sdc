# shift clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: every flop takes its scan input and every clock gate is open
# test_mode has no load in the tile and takes no case analysis.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets against the mean clock arrival at the port registers
# A quarter of the shift period on each side of every port; the chains leave
# the tile towards the spine's own chain flops.
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$port_clock -max 10.0 $inputs
set_input_delay {*}$port_clock -min 0.30 $inputs
set_output_delay {*}$port_clock -max 10.0 [all_outputs]
set_output_delay {*}$port_clock -min 0.30 [all_outputs]
