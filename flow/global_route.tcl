source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
set report_name 5_1_before_repair
source [file join [file dirname [info script]] report.tcl]

# REPAIR ON GLOBAL ROUTES
# Both corners are loaded, so setup is held at SS and hold at FF by the same calls. Slew and load keep a margin for
# the step from global routes to extracted wires. A full second route after the repair takes seconds and leaves no
# doubt about overflow.
hold_control_registers LOCKED
repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement
hold_control_registers PLACED
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

# ANTENNAS
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt]} {
    repair_antennas
    check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt
}

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide

# REPORTS
estimate_parasitics -global_routing
set report_name 5_1_global_route
source [file join [file dirname [info script]] report.tcl]
