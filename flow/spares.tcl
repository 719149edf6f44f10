source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)/spares
file mkdir $work

# CONTROL REGISTERS
# Every register of the control units, less the stores (generate arrays), the synchronizers, where no fix may go,
# and the data words wider than the word limit, is a control register. A register's clock is the port that its clock pin leads to, through clock gates,
# before the tree.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set source [[$driver getInst] findITerm CLK]
        if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
        if {$source eq "NULL"} { return "" }
        set iterm $source
    }
    return ""
}

set words [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set parts [split [lindex [split [string map {\\ ""} [$inst getName]] "\$"] 0] .]
    set kind other
    if {[lindex $parts 0] in $::env(SPARE_UNITS) && ![llength [lsearch -all -glob $parts g_*]] &&
        ![llength [lsearch -all -regexp $parts {^u_\w*sync$}]]} {
        set kind control
    }
    regsub -all {\[[0-9]+\]} [join $parts .] "" word
    dict lappend words $word [list $inst $kind]
}
set registers [open $work/registers.txt w]
set control_count 0
dict for {word entries} $words {
    foreach entry $entries {
        lassign $entry inst kind
        if {[llength $entries] > $::env(SPARE_WORD_LIMIT)} { set kind other }
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock ni {clk hclk}} { error "register [$inst getName] is clocked from '$clock'" }
        lassign [$inst getLocation] x y
        puts $registers [format "%s %.3f %.3f %s %s" [$inst getName] [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $clock $kind]
        if {$kind eq "control"} { incr control_count }
    }
}
close $registers

# PLAN
# No group may start on a memory or its halo, with room for the group's own spread.
set blocked [open $work/blocked.txt w]
set keep_out [expr {round(($::env(MACRO_HALO) + 3.0) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $blocked [lmap value [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]] { expr {double($value) / $dbu} }]
}
close $blocked
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
puts [exec python3 scripts/spare_plan.py $work/registers.txt --core {*}$core_um \
    --radius $::env(SPARE_PLAN_REACH) --background $::env(SPARE_PLAN_BACKGROUND_REACH) --blocked $work/blocked.txt --out $work/groups.txt]

# GROUPS
# Every input is tied low by the group's tie cell, and every output stays open. The group's tie-high cell drives
# nothing yet and gives a later fix its constant one. The placer legalizes the cells with the rest in the next stage.
proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}
set gates {}
foreach entry $::env(SPARE_GATES) {
    lassign [split $entry :] cell count
    lappend gates [master $cell] $count
}
set flop_master [master $::env(SPARE_FLOP)]
set tie_master [master $::env(SPARE_TIE)]
set tie_high_master [master $::env(SPARE_TIE_HIGH)]

# A group's cells take the slots of a grid of 1.5 by 0.54 um nearest its place first: the gates that a group holds
# once, then the flops, then the rest, and the tie cells last.
set slots {}
for {set column -2} {$column <= 2} {incr column} {
    for {set row -2} {$row <= 2} {incr row} {
        lappend slots [list $column $row [expr {abs($column) * 1.5 + abs($row) * 0.54}]]
    }
}
set slots [lsort -real -index 2 $slots]
set gates [concat {*}[lsort -integer -index 1 [lmap {cell count} $gates { list $cell $count }]]]

set groups [open $work/groups.txt]
set spare_count 0
set group_count 0
while {[gets $groups line] >= 0} {
    lassign $line group x y kind flop_clocks
    set flop_clocks [lrange $line 4 end]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_tie_low]
    [$tie findITerm L] connect $tie_net
    set tie_high [odb::dbInst_create $block $tie_high_master ${group}_tie_high]
    set single {}
    set several {}
    foreach {cell count} $gates {
        for {set index 0} {$index < $count} {incr index} {
            set name [string tolower [lindex [split [$cell getName] _] 0]]
            set inst [odb::dbInst_create $block $cell ${group}_${name}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
            if {$count == 1} { lappend single $inst } else { lappend several $inst }
        }
    }
    set flops {}
    set index 0
    foreach clock $flop_clocks {
        set inst [odb::dbInst_create $block $flop_master ${group}_flop_${clock}_$index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [[$block findBTerm $clock] getNet]
            } else {
                $iterm connect $tie_net
            }
        }
        lappend flops $inst
        incr index
    }
    set cells [concat $single $flops $several [list $tie $tie_high]]
    $tie_net setDoNotTouch 1
    set index 0
    foreach inst $cells {
        lassign [lindex $slots $index] column row
        $inst setLocation [expr {round(($x + $column * 1.5) * $dbu)}] [expr {round(($y + $row * 0.54) * $dbu)}]
        $inst setPlacementStatus PLACED
        incr index
    }
    incr spare_count [llength $cells]
    incr group_count
}
close $groups
global_connect

set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "spares: $control_count control registers, $group_count groups, $spare_count cells with their tie cells"
close $report
puts "spares: $control_count control registers, $group_count groups, $spare_count cells with their tie cells"

write_db $::env(RESULTS_DIR)/3_2_spares.odb
write_def $::env(RESULTS_DIR)/3_2_spares.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_2_spares.v

# EQUIVALENCE COPY
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_2_spares_no_scan_out.v
