source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# PADDING
# A slot can pad the cells of a crowded unit by a site on each side, so that they spread beyond its strip.
if {[info exists ::env(PLACE_PAD_CELLS)] && $::env(PLACE_PAD_CELLS) ne ""} {
    set padded [get_cells $::env(PLACE_PAD_CELLS)]
    set_placement_padding -instances $padded -left 1 -right 1
    puts "padding: [llength $padded] cells of $::env(PLACE_PAD_CELLS)"
}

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
