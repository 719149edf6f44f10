source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# REWIRING
# Only pins change nets. Every net that gains or loses a pin is routed again, the spares' tie nets among them.
set touched [dict create]

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name 1
    return $net
}

proc eco_pin {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco spares: no cell $inst_name in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco spares: $inst_name has no pin $pin"
    }
    # Spares and their tie nets are dont_touch, which also bars a change of their pins, so the mark is lifted
    # for the change and set again after it.
    set old [$iterm getNet]
    set new [eco_net $net_name]
    set held [concat [list $inst] [expr {$old eq "NULL" ? {} : [list $old]}] [list $new]]
    set marks {}
    foreach object $held {
        lappend marks [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $new
    foreach object $held mark $marks {
        $object setDoNotTouch $mark
    }
}

proc eco_tie_high {inst net} {
    eco_pin $inst H $net
}

proc eco_take {inst output net args} {
    foreach {pin input} $args {
        eco_pin $inst $pin $input
    }
    eco_pin $inst $output $net
}

proc eco_move {inst pin net} {
    eco_pin $inst $pin $net
}

# The flop takes the link's net on SI and drives the link's far end, with its scan enable that of the far end.
proc eco_scan {flop link enable far output} {
    eco_pin $flop SI $link
    eco_pin $flop SE $enable
    eco_pin $far SI $output
}

source $::env(ECO_REWIRING)
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(RESULTS_DIR)/eco_rewired.v

# ROUTING
# The old wires of the touched nets go, and those nets alone are routed again, first globally, then in detail.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_spares_drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_spares_antennas.rpt]

if {[llength [$block getInsts]] != $cells_before} {
    error "eco spares: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
file mkdir $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def

# REPORTS
set drc_file [open $::env(REPORTS_DIR)/eco_spares_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
}
set report_name 6_eco
source [file join [file dirname [info script]] report.tcl]
unset_case_analysis [get_ports scan_en]
set report [open $::env(REPORTS_DIR)/6_eco.txt a]
puts $report "slew_violations [sta::max_slew_violation_count]\ncapacitance_violations [sta::max_capacitance_violation_count]"
puts $report "nets_rerouted [dict size $touched]\nrouter_markers $markers\nantenna_violations $antenna_violations"
close $report
set_case_analysis 0 [get_ports scan_en]

# The binding report gets the worst setup slack at WC and hold slack at BC through each taken spare's output.
set binding [open $::env(ECO_BINDING)]
set rows [split [string trim [read $binding]] "\n"]
close $binding
set out [open $::env(REPORTS_DIR)/eco_binding.csv w]
puts $out "[lindex $rows 0],setup_slack_ps,hold_slack_ps"
foreach row [lrange $rows 1 end] {
    lassign [split $row ,] part kind spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL" || ![string match spare_* $spare]} {
        puts $out "$row,,"
        continue
    }
    set pin [expr {[string match *flop* $spare] ? "$spare/QN" : "$spare/Y"}]
    set slacks {}
    foreach {delay corner} {max WC min BC} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $out "$row,[join $slacks ,]"
}
close $out
puts "eco spares: [dict size $touched] nets routed again, $markers router markers,\
    $antenna_violations antenna violations"
