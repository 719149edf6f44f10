# MARGINS
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CROSSINGS
# The bridge moves its request toggle through three flops and its acknowledge through two, and holds its words
# stable until they are acknowledged, so only the wire delay needs a bound.
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Same crossing: hold between unrelated edges means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge, response and reset state go back through the same synchronizers.
set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same crossing: hold between unrelated edges means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
