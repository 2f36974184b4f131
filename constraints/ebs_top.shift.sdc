# clocks
# Both clocks run at the shift rate of the tester.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift mode drives every reset from its pin, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode loads every register from its scan input and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ingress
set_input_delay {*}$core -max 5.1 [get_ports {rx*_valid rx*_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {rx*_valid rx*_data[*]}]
set_output_delay {*}$core -max 5.1 [get_ports rx*_throttle]
set_output_delay {*}$core -min 0.0 [get_ports rx*_throttle]

# egress
set_output_delay {*}$core -max 3.5 [get_ports {tx*_valid tx*_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tx*_valid tx*_data[*]}]
set_input_delay {*}$core -max 3.9 [get_ports tx*_ready]
set_input_delay {*}$core -min 0.0 [get_ports tx*_ready]

# trigger
set_input_delay {*}$core -max 3.1 [get_ports {trig_valid trig_event[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {trig_valid trig_event[*]}]

# apb
set_input_delay {*}$apb -max 10.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# test
# Chain 7 holds the apb domain's registers, the other chains the core's.
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]

# With the synchronizers bypassed the resets are held by the tester while the chains shift, so only the wire
# to every register is bounded, by one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The tester releases the resets between patterns, so their hold is not checked.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# No chain mixes the clocks, and the handshake paths between them carry no shift data, so they are bounded
# by one shift period as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks clk]
# The held request cannot change while the core reads it, so its hold is not checked.
set_false_path -hold -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks clk]

# The request enters the core at the first stage of its synchronizer, so only the wire to it is bounded.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_apb_regs.u_request_sync.first_stage*}]
# The request is asynchronous to the capturing clock, so its hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_apb_regs.u_request_sync.first_stage*}]

# The core's read data stays stable while the register file reads it, so it is bounded alike.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells {u_apb_regs.core_read_data*}] -to [get_clocks pclk]
# The read data cannot change while the register file reads it, so its hold is not checked.
set_false_path -hold -from [get_cells {u_apb_regs.core_read_data*}] -to [get_clocks pclk]

# The acknowledge and the released core reset enter the apb domain at the first stages of their
# synchronizers, so only the wires to them are bounded.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_apb_regs.u_acknowledge_sync.first_stage* u_reset.u_copy_sync.first_stage*}]
# Both signals are asynchronous to the capturing clock, so their hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_regs.u_acknowledge_sync.first_stage* u_reset.u_copy_sync.first_stage*}]
