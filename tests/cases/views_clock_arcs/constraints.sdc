# As a views session reads a level's SDC: no port drivers, 5% derates
create_clock -name clk -period 909 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_load 10 [all_outputs]
set_propagated_clock [all_clocks]
