source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/3_2_spares.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The tool leaves out inputs under case analysis, so scan_en
# gets its buffer by hand.
buffer_ports
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_limits
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_limits
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# REPORTS
estimate_parasitics -placement
set report_name 3_place
source [file join [file dirname [info script]] report.tcl]
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
