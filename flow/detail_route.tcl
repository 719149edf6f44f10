source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt]} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.rpt
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# REPORTS
set drc_file [open $::env(REPORTS_DIR)/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set report_name 5_route
source [file join [file dirname [info script]] report.tcl]
set report [open $::env(REPORTS_DIR)/5_route.txt a]
puts $report "router_markers $markers"
close $report
