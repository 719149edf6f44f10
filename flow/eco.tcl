source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
set setup_before [worst_slack -max -corner WC]
set hold_before [worst_slack -min -corner BC]
puts [format "eco: before, setup %.1f ps at WC, hold %.1f ps at BC" $setup_before $hold_before]

# REPAIR ROUND
# Only cells that the repair adds or resizes move. Their nets lose their wires and are routed again, and the rest
# of the routing stays.
if {$setup_before < 0 || $hold_before < 0} {
    remove_fillers
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

write_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def

# REPORTS
extract_parasitics -ext_model_file $rules
write_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
set report_name 6_eco
source [file join [file dirname [info script]] report.tcl]
