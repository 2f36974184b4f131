create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk 0.5 [get_ports rst_n]
