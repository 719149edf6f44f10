source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set clk_period $::env(CLK_PERIOD_PS)

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CLK: ALL INTERFACES, RESET AND SCAN CHAINS 0 TO 6
set compute [at_mean_arrival clk]
set compute_in [get_ports {imp_* home_* pair_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set compute_out [get_ports {imp_* home_* pair_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$compute -max 4000 $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set_output_delay {*}$compute -max 4000 $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# rst_n is asynchronous, so its delay counts from the clock edge and not from the tree.
set_input_delay -clock clk -max 4000 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
# rst_n enters the reset synchronizers only, so its paths get a bound (the port budget and half a functional clk
# period on chip) in place of a clocked check.
set_max_delay [expr {4000 + $clk_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
# Same reset input: its release is resynchronized, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# HCLK: AHB-LITE, RESET AND SCAN CHAIN 7
set fabric [at_mean_arrival hclk]
set fabric_in [get_ports {ahb_* hresetn scan_in[7]} -filter "direction == input"]
set fabric_out [get_ports {ahb_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$fabric -max 4000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max 4000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# hresetn also reaches the compute half of the bridge through a synchronizer, bounded like rst_n.
set_max_delay [expr {4000 + $clk_period / 2}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Same crossing: hold between unrelated edges means nothing.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
