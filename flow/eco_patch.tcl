source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]

# START CELLS
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# PATCH
# Input ports reach the logic through their port buffers, so a copied cone is joined behind the buffer.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc patch_net {kind args} {
    set block $::block
    switch $kind {
        net {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $args 0]]
            }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y]
                set net [$net getNet]
            }
        }
        pin {
            set inst [$block findInst [lindex $args 0]]
            if {$inst eq "NULL"} {
                error "eco patch: no cell [lindex $args 0] in the start database"
            }
            set net [[$inst findITerm [lindex $args 1]] getNet]
            if {$net eq "NULL"} {
                error "eco patch: [lindex $args 0]/[lindex $args 1] drives no net"
            }
        }
        default {
            error "eco patch: unknown target $kind"
        }
    }
    touch $net
    return $net
}

set added {}
set is_added [dict create]
proc eco_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco patch: no cell type $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lappend ::added $inst
    dict set ::is_added $inst 1
}

proc eco_connect {name pin args} {
    [[$::block findInst $name] findITerm $pin] connect [patch_net {*}$args]
}

set released {}
proc eco_end {name pin args} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend ::released $old
    touch $old
    $iterm disconnect
    $iterm connect [patch_net {*}$args]
}

source $::env(ECO_PATCH)

# SWEEP
# Gates that now drive nothing go, from the released nets backwards. Registers, clock gates and memories stay.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set swept {}
set queue {}
foreach net $released {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net [$block findNet [lindex $queue end]]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set busy 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
puts "eco patch: [llength $added] cells added, [llength $swept] swept, [llength $released] end points moved"

# The swept start cells are the only ones that the frozen placement lets go. The sign-off configuration includes
# this list from the ECO's folder, where a build must write it again unchanged.
set names {}
foreach name [lsort $swept] {
    lappend names "\"[string map {\\ \\\\ \" \\\"} $name]\""
}
set except [open $::env(RESULTS_DIR)/eco_frozen.toml w]
puts $except "# Written by flow/eco_patch.tcl from its sweep, and compared with each build.\n\[frozen\]"
puts $except "except = \[[join $names {, }]\]"
puts $except "reason = \"[llength $swept] gates, buffers and ties of the changed end points' old cones, which\
    drive nothing once the new cones reach those end points, and are swept\""
close $except

# PLACEMENT
# Each new cell starts at the mean place of the cells that it connects to, and the placer then legalizes the new
# cells alone, with every start cell locked.
proc neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst} {
                lappend places $cell
            }
        }
    }
    return $places
}

set place [dict create]
foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach cell [neighbours $inst] {
        if {[dict exists $is_added $cell]} continue
        set box [$cell getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count} {
        dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set xs 0
        set ys 0
        set count 0
        foreach cell [neighbours $inst] {
            if {[dict exists $is_added $cell]} {
                if {![dict exists $place [$cell getName]]} continue
                lassign [dict get $place [$cell getName]] x y
            } else {
                set box [$cell getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            incr xs $x
            incr ys $y
            incr count
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $place [$inst getName]]} {
        error "eco patch: [$inst getName] connects to nothing"
    }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# GLOBAL ROUTE
# Every net whose pins were added, moved or removed loses its wires and is routed again.
proc destroy_wires {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            dict unset ::touched $name
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires
global_route -end_incremental

# REPAIR OF THE NEW CONES
# The copied gates come at synthesis sizes, unbuffered, and some sit rows away from their drivers. Slew, load and
# setup are repaired on global routes with every start cell locked and held, and every untouched net held, so that
# only the new cones and the nets that reach them change. The flow's repair round on extracted wires follows.
estimate_parasitics -global_routing
set start_setup [worst_slack -max -corner WC]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_limits -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
# The repair may also remove or replace copied gates, so the new cells are found again by name.
set copied [llength $added]
set added {}
set is_added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        lappend added $inst
        dict set is_added $inst 1
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
destroy_wires
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco patch: setup %.1f ps at WC on global routes before the repair and %.1f ps after it,\
    %d new cells after it, %d before" $start_setup [worst_slack -max -corner WC] [llength $added] $copied]

# FILL
# The start fill was removed for the placement, and the whole core is filled anew.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1

# ANTENNAS
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.rpt]} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.rpt
}

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# REPORTS
set drc_file [open $::env(REPORTS_DIR)/eco_patch_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set report [open $::env(REPORTS_DIR)/eco_patch.txt w]
puts $report "cells_added [llength $added]\ncells_swept [llength $swept]\nend_points [llength $released]"
puts $report "nets_rerouted [dict size $touched]\nrouter_markers $markers"
close $report
puts "eco patch: [dict size $touched] nets routed again, $markers router markers"
