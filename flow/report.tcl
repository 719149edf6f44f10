# REPORT FILES
set report_file $::env(REPORTS_DIR)/$report_name.txt
set report [open $report_file w]

# CELLS
set block [ord::get_db_block]
set counts [dict create SL 0 L 0 R 0]
set cells 0
set flops 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)]} continue
    incr cells
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr flops }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
    if {[$master getName] eq $::env(TAP_CELL_NAME)} { set tap_area [expr {$tap_area + $area}] }
}
puts $report [format "cells %d\nflops %d\ncell_area_um2 %.1f\nutilization_pct %.1f" $cells $flops $cell_area \
    [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
dict for {flavour count} $counts {
    puts $report [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
}

# TIMING
foreach corner [split $::env(REPORT_CORNERS)] {
    puts $report [format "setup_wns_%s_ps %.1f\nsetup_tns_%s_ps %.1f" $corner [worst_slack -max -corner $corner] \
        $corner [total_negative_slack -max -corner $corner]]
    puts $report [format "hold_wns_%s_ps %.1f\nhold_tns_%s_ps %.1f" $corner [worst_slack -min -corner $corner] \
        $corner [total_negative_slack -min -corner $corner]]
}
close $report

with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
}
set paths_file [open $::env(REPORTS_DIR)/$report_name.paths.txt w]
puts $paths_file $paths
close $paths_file
