source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_2_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
with_output_to_variable text { read_sdc $::env(CHECK_SDC) }
puts -nonewline $text
foreach line [split $text \n] {
    if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
puts -nonewline $text
if {[regexp {unconstrained endpoints} $text]} {
    lappend failures "unconstrained endpoints in $::env(CHECK_SDC)"
}

# MACROS
# Each memory is fixed, unrotated, inside the core, on the site grid from the core origin, and overlaps no other.
# The floorplan lowers each memory by less than one M4 track so that its pins sit on the tracks, so in y a memory
# may lie that far below a row edge and no further.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set m4_step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "macro $name is rotated ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set below_row [expr {([$site getHeight] - ([$box yMin] - [$core yMin]) % [$site getHeight]) % [$site getHeight]}]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || $below_row >= $m4_step} {
        lappend failures "macro $name is off the placement grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 7} { lappend failures "found [llength $macros] macros, not 7" }

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$unconnected > 10} { lappend failures "[expr {$unconnected - 10}] more supply pins are not connected" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} { lappend failures "supply grid $net: $message" }
}

foreach failure $failures {
    puts "CHECK FAILED: $failure"
}
if {[llength $failures]} { exit 1 }
puts "checks passed: constraints, endpoints, macros and supplies of $::env(CHECK_SDC)"
