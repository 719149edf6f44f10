source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_1_global_place.v

# EQUIVALENCE COPY
# The scan outputs exist only once the chains are stitched, so the copy for the equivalence check leaves them out.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_1_global_place_no_scan_out.v
