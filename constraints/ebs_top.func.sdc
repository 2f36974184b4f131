# clocks
create_clock -name clk -period 7.81 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# The reset synchronizers are in use in functional mode, so their bypass is held off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts, so the scan enable is held off.
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay {*}$core -max 3.9 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]

# rst_n is asynchronous and its release is resynchronized in each domain, so only the wire to the
# synchronizers and to the asynchronous assertion of the apb domain's copy is bounded.
set_max_delay 7.81 -ignore_clock_latency -from [get_ports rst_n]
# A release of rst_n may come at any time, because its synchronizers take it, so its hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and released through its own synchronizer, so only the wire to it is bounded.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports presetn]
# A release of presetn may come at any time, because its synchronizer takes it, so its hold is not checked.
set_false_path -hold -from [get_ports presetn]

# clock crossings
# The register file loads address, direction and write data one pclk period before its request rises and
# holds them until the acknowledge returns. The core's registers that act on them load only after the
# request has passed its two-stage synchronizer, at least 25 + 2 x 7.81 ns after they load, so these paths
# are bounded by one pclk period and cannot break hold.
set_max_delay 25.0 -ignore_clock_latency -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks clk]
# The counters' two read stages sample the held address in every cycle, and the register file takes the
# read register two cycles after the request's first synchronizer stage, which can take the request at
# the first clk edge after it rises, 25 ns after the address loads. One clk period to both stages leaves
# over 17 ns of that for their setup and the skew between pclk and clk at the registers.
set_max_delay 7.81 -ignore_clock_latency -from [get_cells {u_apb_regs.hold_address*}] \
  -to [get_cells {u_counters.gen_side*.data* u_counters.read_data*}]
# The held request cannot change while the core reads it, so its hold is not checked.
set_false_path -hold -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks clk]

# The request enters the core at the first stage of its synchronizer, whose second stage absorbs a
# metastable capture, so only the wire to it is bounded.
set_max_delay 7.81 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells {u_apb_regs.u_request_sync.first_stage*}]
# The request is asynchronous to the capturing clock, so its hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_apb_regs.u_request_sync.first_stage*}]

# The core's read data stays stable from before the acknowledge rises until the request falls, and the
# register file reads it only after the acknowledge has passed its synchronizer.
set_max_delay 7.81 -ignore_clock_latency -from [get_cells {u_apb_regs.core_read_data*}] -to [get_clocks pclk]
# The read data cannot change while the register file reads it, so its hold is not checked.
set_false_path -hold -from [get_cells {u_apb_regs.core_read_data*}] -to [get_clocks pclk]

# The acknowledge and the released core reset enter the apb domain at the first stages of their
# synchronizers, so only the wires to them are bounded.
set_max_delay 7.81 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {u_apb_regs.u_acknowledge_sync.first_stage* u_reset.u_copy_sync.first_stage*}]
# Both signals are asynchronous to the capturing clock, so their hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_regs.u_acknowledge_sync.first_stage* u_reset.u_copy_sync.first_stage*}]
