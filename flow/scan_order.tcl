# Neighbours on a chain placed only by location are often clocked from different branches of the tree, and every
# such shift path whose capture clock comes late needs hold buffers. Once the tree is built, each chain is stitched
# again leaf by leaf, so that almost every shift path runs between two flops of one leaf net.

# LEAF OF EACH FLOP
# The tree is walked from each clock port through buffers, inverters and clock gates. A flop's leaf is the net on
# its clock pin.
set block [ord::get_db_block]
set flops_of [dict create clk {} hclk {}]
set leaf_of [dict create]
set domain_of [dict create]
foreach clock {clk hclk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]]} continue
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set leaf_of $inst [$net getName]
                dict set domain_of $inst $clock
                dict lappend flops_of $clock $inst
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {[dict size $leaf_of] != $scan_flops} {
    error "the clock trees reach [dict size $leaf_of] of $scan_flops scan flops"
}

# CHAIN ENDS
# The head of a chain is the net on its first scan input, behind the port buffer. The tail is the input of the scan
# output's port buffer. Cells between that buffer and the last flop may also serve the flop's functional loads, so
# the chain is never cut behind the port buffer.
proc follow_to_scan_input {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    error "no scan input behind net [$net getName]"
}
proc port_buffer_input {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        error "scan output net [$net getName] is not driven by a port buffer"
    }
    return [$driver findITerm A]
}
set heads {}
set tails {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend heads [follow_to_scan_input [[$block findBTerm scan_in\[$chain\]] getNet]]
    lappend tails [port_buffer_input [[$block findBTerm scan_out\[$chain\]] getNet]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from an asynchronous port or from a flop of the other clock, through buffers and inverters
# at most, is a first stage, and no chain may end on one.
proc first_stage {inst} {
    global domain_of
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_n hresetn}} { return 1 }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return [expr {[dict get $domain_of $driver] ne [dict get $domain_of $inst]}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set iterm [$driver findITerm A]
    }
    return 0
}

# ORDER
# Leaves are taken west to east, and the compute flops are cut into equal chains in that order, so a leaf is split
# only where one chain ends. Chain 7 takes the hclk flops. Each chain runs south down the west half of its leaves
# and back north up the east half, since its pins are on the north edge, and it passes each leaf's flops in turn.
proc centre {flops} {
    set x 0.0
    set y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] flop_x flop_y
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
    }
    list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}
proc leaf_groups {flops} {
    global leaf_of
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [dict get $leaf_of $inst] $inst
    }
    set result {}
    dict for {leaf members} $groups {
        lappend result [list {*}[centre $members] $members]
    }
    return $result
}
proc by_y {flops direction} {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst }]
    lmap entry [lsort -real -index 0 $direction [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
proc by_u_turn {flops} {
    set groups [lsort -real -index 0 [leaf_groups $flops]]
    set half [expr {[llength $flops] / 2}]
    set count 0
    set west {}
    set east {}
    foreach group $groups {
        if {$count < $half} { lappend west $group } else { lappend east $group }
        incr count [llength [lindex $group 2]]
    }
    set order {}
    foreach group [lsort -real -decreasing -index 1 $west] {
        lappend order {*}[by_y [lindex $group 2] -decreasing]
    }
    foreach group [lsort -real -increasing -index 1 $east] {
        lappend order {*}[by_y [lindex $group 2] -increasing]
    }
    return $order
}
set compute_chains [expr {$::env(SCAN_CHAINS) - 1}]
set compute_flops {}
foreach group [lsort -real -index 0 [leaf_groups [dict get $flops_of clk]]] {
    lappend compute_flops {*}[lindex $group 2]
}
set band [expr {int(ceil(double([llength $compute_flops]) / $compute_chains))}]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend chains [by_u_turn [lrange $compute_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
lappend chains [by_u_turn [dict get $flops_of hclk]]

# STITCH
# Every scan input is taken off its net first. A chain that would end on a first stage ends one flop earlier, with
# the first stage moved to its start.
set loose {}
foreach inst [dict keys $leaf_of] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { lappend loose [$si getNet] }
    $si disconnect
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
set shared 0
foreach flops $chains {
    if {![llength $flops]} { error "scan chain $chain has no flops" }
    for {set turn 0} {[first_stage [lindex $flops end]]} {incr turn} {
        if {$turn == [llength $flops]} { error "scan chain $chain holds first stages only" }
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        if {[dict get $leaf_of $inst] eq $previous_leaf} { incr shared }
        set previous_leaf [dict get $leaf_of $inst]
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]__scan_out]
            $qn connect $previous
        }
    }
    set tail [lindex $tails $chain]
    lappend loose [$tail getNet]
    $tail disconnect
    $tail connect $previous
    puts $report "chain $chain clock [dict get $domain_of [lindex $flops 0]] flops [llength $flops] first\
        [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    incr chain
}
puts $report "shift paths within one leaf $shared of $scan_flops"
close $report
puts "scan order: $shared of $scan_flops shift paths run within one leaf"

# LOOSE BUFFERS
# Buffers that fed only scan inputs before now drive nothing, and go with their nets.
set removed 0
while {[llength $loose]} {
    set net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    lappend loose [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "scan order: $removed buffers that drove only scan inputs removed"
