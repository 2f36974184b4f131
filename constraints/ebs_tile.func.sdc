# core clock
create_clock -name clk -period 7.81 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable held off in functional mode
# Only sign-off holds it; the flow leaves it free, so that the shift paths of
# the chains get hold repair from the same constraints. test_mode has no load
# in the tile and takes no case analysis.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Spine repeaters drive every input and each output sees its pin wire and the
# first repeater outside. The tree's tap buffer on clk is stronger, but every
# input, clk included, takes the specification's port driver.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]

# chip side: ingress
# The block's budgets plus the 0.12 ns leg through the port band's buffer.
set_input_delay {*}$port_clock -max 5.22 [get_ports {rx0_valid rx0_data[*] rx1_valid rx1_data[*]}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {rx0_valid rx0_data[*] rx1_valid rx1_data[*]}]
set_output_delay {*}$port_clock -max 5.22 [get_ports {rx0_throttle rx1_throttle}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {rx0_throttle rx1_throttle}]

# chip side: egress
set_output_delay {*}$port_clock -max 3.62 [get_ports {tx0_valid tx0_data[*] tx1_valid tx1_data[*]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {tx0_valid tx0_data[*] tx1_valid tx1_data[*]}]
set_input_delay {*}$port_clock -max 4.02 [get_ports {tx0_ready tx1_ready}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {tx0_ready tx1_ready}]

# spine: crossbars, credits and queue status
set spine_inputs [get_ports {xs_in0[*] xs_in1[*] xd_in0[*] xd_in1[*] cr_in0[*] cr_in1[*] vq_in0[*] vq_in1[*]}]
set spine_outputs [get_ports {xs_out0[*] xs_out1[*] xd_out0[*] xd_out1[*] cr_out0[*] cr_out1[*] vq_out0[*] vq_out1[*]}]
set_input_delay {*}$port_clock -max 5.58 $spine_inputs
set_input_delay {*}$port_clock -min 0.30 $spine_inputs
set_output_delay {*}$port_clock -max 5.58 $spine_outputs
set_output_delay {*}$port_clock -min 0.30 $spine_outputs

# spine: broadcast, configuration, identity and event pulses
set broadcast [get_ports {slot_num[*] slot_phase[*] asg_valid asg_event[*] asg_dest[*] cfg_idle_limit[*] port_id0[*] port_id1[*]}]
set events [get_ports {ev_*}]
set_input_delay {*}$port_clock -max 5.58 $broadcast
set_input_delay {*}$port_clock -min 0.30 $broadcast
set_output_delay {*}$port_clock -max 5.58 $events
set_output_delay {*}$port_clock -min 0.30 $events

# reset, released in step with clk by the spine's synchronizer
set_input_delay {*}$port_clock -max 3.0 [get_ports rst_n]
set_input_delay {*}$port_clock -min 0.30 [get_ports rst_n]

# test
set_input_delay {*}$port_clock -max 2.0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$port_clock -min 0.30 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$port_clock -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$port_clock -min 0.30 [get_ports {scan_out[*]}]
