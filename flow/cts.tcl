source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layers {M5 M6}

# MEMORY CLOCK PINS
# The memories leave the tree while it is built and join its nearest leaf afterwards, so that they are not balanced
# on a macro tree of their own ahead of the flops.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend memory_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# TRUNK
# The clock enters at the southwest corner. A strong buffer at the pin drives a double-width, double-spacing trunk
# on M6 and M7 to a second one at the centroid of the sinks, which is the root of the tree.
set clk_port [$block findBTerm clk]
set sink_x 0.0
set sink_y 0.0
set sinks 0
foreach iterm [[$clk_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
}
set centroid [list [expr {$sink_x / $sinks / $dbu}] [expr {$sink_y / $sinks / $dbu}]]
set pin_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set pin_place [list [expr {double([$pin_box xMax]) / $dbu + 3}] [expr {double([$pin_box yMin]) / $dbu}]]

set trunk_drive [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk -location $pin_place \
    -buffer_name clk_trunk_drive -net_name clk_pin]
set trunk_drive [$block findInst [get_name $trunk_drive]]
set root_drive [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [[[$trunk_drive findITerm Y] getNet] getName] \
    -location $centroid -buffer_name clk_root_drive -net_name clk_trunk]
set root_drive [$block findInst [get_name $root_drive]]
set trunk_net [[$root_drive findITerm A] getNet]
set root_net [[$root_drive findITerm Y] getNet]
if {[[$trunk_drive findITerm Y] getNet] ne $trunk_net} { error "the clock trunk is not joined as planned" }
$trunk_net rename clk_trunk
$root_net rename clk_root
puts "clock trunk: from $pin_place to the centroid of $sinks sinks at $centroid"
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net clk_trunk
set_dont_touch clk_trunk

# TREE
# The gated subtrees are built first, so that the tree under the root sees their delay and balances them against
# the free flops. Built in one call, gated branches come out over 100 ps late.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets {clk_root hclk} -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)

# MEMORY CLOCK PINS JOIN THE TREE
proc nearest_leaf {iterm leaves} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { lappend leaves $inst; break }
    }
}
foreach entry $memory_clocks {
    lassign $entry iterm old_net
    set leaf [nearest_leaf $iterm $leaves]
    $iterm connect [[$leaf findITerm Y] getNet]
}
detailed_placement
check_placement

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# REPORTS
estimate_parasitics -placement
set report_name 4_cts
source [file join [file dirname [info script]] report.tcl]

# INSERTION DELAY AND SKEW
# Each flop's clock arrival is taken midway between its early and late arrival, as port budgets count it. Clock
# gates and memories are left out: a gate's own pin is early by design, and the memories hang on leaves.
set clock_report [open $::env(REPORTS_DIR)/4_cts_clocks.txt w]
foreach clock {clk hclk} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock == 1"] {
        if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} continue
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        lappend pins $pin
    }
    foreach corner [split $::env(REPORT_CORNERS)] {
        set arrivals {}
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp "\\($clock \\^\\) r (\[0-9.]+):(\[0-9.]+)" $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2}]
            }
        }
        set arrivals [lsort -real $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        puts $clock_report [format "%s %s flops %d insertion_ps min %.1f max %.1f skew_ps %.1f" \
            $clock $corner [llength $arrivals] $low $high [expr {$high - $low}]]
    }
}
foreach corner [split $::env(REPORT_CORNERS)] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins [$root_drive getName]/Y] }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts $clock_report [format "clk %s trunk_ps %.1f" $corner [expr {($early + $late) / 2}]]
    }
}
puts $clock_report [format "hold_wns_BC_ps %.1f" [worst_slack -min -corner BC]]
close $clock_report
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.txt
