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
write_spef $::env(RESULTS_DIR)/6_eco_before.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_before.spef
}
set setup_before [worst_slack -max -corner WC]
set hold_before [worst_slack -min -corner BC]
# SCAN ENABLE
# The case analysis on scan_en hides the slews of its buffer tree, which sign-off still checks. It also hides the
# hold checks from scan_en, which hold in the shift mode when the case is lifted there. The functional SDC budgets
# scan_en against clk only, and hold between the clocks is false, so its paths to the hclk flops would go unchecked.
# The shift hand-off budgets it against hclk as well, so this session does too, with each budget kept to its own
# clock's flops.
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 1250 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
proc scan_enable_hold {clock} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay min -corner BC]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
unset_case_analysis [get_ports scan_en]
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set scan_hold_before [dict create clk [scan_enable_hold clk] hclk [scan_enable_hold hclk]]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: before, setup %.1f ps at WC, hold %.1f ps at BC, scan_en hold %.1f ps toward clk and %.1f ps\
    toward hclk, %d slew and load violations" $setup_before $hold_before [dict get $scan_hold_before clk] \
    [dict get $scan_hold_before hclk] $limits_before]
set scan_hold_short [expr {min([dict get $scan_hold_before clk], [dict get $scan_hold_before hclk]) < \
    $::env(ECO_HOLD_MARGIN)}]

# HOLD BUFFERS IN THE POINTER LOOP
# Hold repair before routing can leave a buffer on a path that the loop shares, which the loop must not carry. A
# buffer that lies in the loop (reached from a key-stage register through logic alone, and reaching a loop register
# the same way) is removed when its paths keep HOLD_SLACK_MARGIN at BC without its delay.
proc loop_cells {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set inst [[ord::get_db_block] findInst [get_full_name $cell]]
            if {[[$inst getMaster] isSequential]} { lappend cells $inst }
        }
    }
    return $cells
}
proc logic_cone {insts direction} {
    set pending {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SI SE CLK}} continue
            if {[$iterm isOutputSignal] == ($direction eq "forward")} { lappend pending [$iterm getNet] }
        }
    }
    set cone [dict create]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != ($direction eq "backward")} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {[$other isOutputSignal] == ($direction eq "forward")} { lappend pending [$other getNet] }
            }
        }
    }
    return $cone
}
set after_key [logic_cone [loop_cells $::env(CTS_LOOP_KEY_STAGE)] forward]
set before_ends [logic_cone [loop_cells $::env(CTS_LOOP_ENDS)] backward]
set loop_holds {}
dict for {name found} $after_key {
    if {![regexp {^hold[0-9]+$} $name] || ![dict exists $before_ends $name]} continue
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner BC]
    if {![llength $paths]} continue
    set delay 1e30
    foreach edge {rise fall} {
        set delay [expr {min($delay, [get_property [get_pins $name/Y] arrival_min_$edge] -
            [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    set delay [expr {$delay * [sta::unit_scale time] / 1e-12}]
    set slack [expr {[get_property [lindex $paths 0] slack] * [sta::unit_scale time] / 1e-12}]
    set kept [expr {$slack - $delay < $::env(HOLD_SLACK_MARGIN)}]
    puts [format "eco: hold buffer %s in the pointer loop, hold %.1f ps at BC, %.1f ps without its %.1f ps, %s" \
        $name $slack [expr {$slack - $delay}] $delay [expr {$kept ? "kept" : "removed"}]]
    if {!$kept} { lappend loop_holds $name }
}

# REPAIR ROUND
# Only cells that the repair adds or resizes move: the others are locked while the new ones are legalized. Nets
# whose pins changed are routed again, and the rest of the routing stays.
if {$setup_before < 0 || $hold_before < 0 || $scan_hold_short || $limits_before > 0 || [llength $loop_holds]} {
    remove_fillers
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # scan_en changes between shift and capture at the tester's 10 ns, so its paths have no setup check at 1.1 GHz,
    # which they could not meet through its buffer tree. Their setup misses here are let stand.
    unset_case_analysis [get_ports scan_en]
    if {min([scan_enable_hold clk], [scan_enable_hold hclk]) < $::env(ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -hold_missed_only
    }
    set_case_analysis 0 [get_ports scan_en]

    # The loop's hold buffers go once repair is done, so that it never times their nets without parasitics. An
    # empty list would strip every buffer.
    if {[llength $loop_holds]} { remove_buffers {*}$loop_holds }
    repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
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
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef
}
set report_name 6_eco
source [file join [file dirname [info script]] report.tcl]
unset_case_analysis [get_ports scan_en]
set report [open $::env(REPORTS_DIR)/6_eco.txt a]
puts $report "slew_violations [sta::max_slew_violation_count]\ncapacitance_violations [sta::max_capacitance_violation_count]"
foreach clock {clk hclk} {
    puts $report [format "scan_en_hold_%s_BC_ps %.1f" $clock [scan_enable_hold $clock]]
}
close $report
puts [format "eco: after, scan_en hold %.1f ps toward clk and %.1f ps toward hclk" [scan_enable_hold clk] \
    [scan_enable_hold hclk]]
