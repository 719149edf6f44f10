source /opt/signoff/sdc.tcl

# CLOCKS
# The speed grade's period comes from its sign-off configuration or the flow's settings, in ps.
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# Scan shift is off, so the scan muxes and clock gate test pins stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CLK: IMPORT LINK
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 410 [get_ports imp_* -filter "direction == input"]
set_input_delay {*}$compute -min 0 [get_ports imp_* -filter "direction == input"]
set_output_delay {*}$compute -max 410 [get_ports imp_* -filter "direction == output"]
set_output_delay {*}$compute -min 0 [get_ports imp_* -filter "direction == output"]

# CLK: HOME-ATOM LOAD
set_input_delay {*}$compute -max 365 [get_ports home_* -filter "direction == input"]
set_input_delay {*}$compute -min 0 [get_ports home_* -filter "direction == input"]
set_output_delay {*}$compute -max 365 [get_ports home_* -filter "direction == output"]
set_output_delay {*}$compute -min 0 [get_ports home_* -filter "direction == output"]

# CLK: PAIR OUTPUT
set_input_delay {*}$compute -max 455 [get_ports pair_* -filter "direction == input"]
set_input_delay {*}$compute -min 0 [get_ports pair_* -filter "direction == input"]
set_output_delay {*}$compute -max 455 [get_ports pair_* -filter "direction == output"]
set_output_delay {*}$compute -min 0 [get_ports pair_* -filter "direction == output"]

# CLK: RESET AND SCAN CHAINS 0 TO 6
set compute_misc [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -max 455 $compute_misc
set_input_delay {*}$compute -min 0 $compute_misc
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max 455 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out

# rst_n is asynchronous, so its delay counts from the clock edge and not from the tree.
set_input_delay -clock clk -max 455 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n enters the reset synchronizers only, so its paths get a bound of one period (the port budget of 455 ps and
# the rest on chip, 454 ps at 1.1 GHz and 378 ps at 1.2 GHz) in place of a clocked check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same reset input: its release is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# HCLK: AHB-LITE
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric -max 1250 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -min 0 [get_ports ahb_* -filter "direction == output"]

# HCLK: RESET AND SCAN CHAIN 7
set_input_delay {*}$fabric -max 1250 [get_ports {hresetn scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# hresetn also reaches the compute half of the bridge through a synchronizer. Its bound there is the port budget
# and half a clk period.
set_max_delay [expr {1250 + $clk_period / 2}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Same crossing: hold between unrelated edges means nothing.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
