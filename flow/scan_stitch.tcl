# CLOCK OF EACH FLOP
# Before the tree a flop's clock net leads to its port directly or through one clock gate.
set block [ord::get_db_block]
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set source [[$driver getInst] findITerm CLK]
        if {$source eq "NULL"} { set source [[$driver getInst] findITerm A] }
        if {$source eq "NULL"} { return "" }
        set iterm $source
    }
    return ""
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "[$inst getName] is clocked from '$port', which is neither clk nor hclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from an asynchronous port or from a flop of the other clock, through buffers and inverters
# at most, is a first stage, and no chain may end on one.
proc first_stage {inst own_clock} {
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
            return [expr {[clock_port [$driver findITerm CLK]] ne $own_clock}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set iterm [$driver findITerm A]
    }
    return 0
}

# ORDER
# Chains 0 to 6 take equal vertical bands of the clk flops, west to east, and chain 7 the hclk flops. Each chain runs
# south down the west half of its band and back north up the east half, since its pins are on the north edge.
proc by_u_turn {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $flops $half end]]
    lmap flop [concat $down $up] { lindex $flop 0 }
}
set compute_chains [expr {$::env(SCAN_CHAINS) - 1}]
set compute_flops [lsort -integer -index 1 [dict get $domains clk]]
set band [expr {int(ceil(double([llength $compute_flops]) / $compute_chains))}]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend chains [list clk [by_u_turn [lrange $compute_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]]
}
lappend chains [list hclk [by_u_turn [dict get $domains hclk]]]

# STITCH
# The chain inverts at every flop, as QN feeds the next SI. A chain that would end on a first stage ends one flop
# earlier, with the first stage moved to its start.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__scan_out]
        $iterm connect $net
    }
    return $net
}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set unread {}
set chain 0
foreach entry $chains {
    lassign $entry clock flops
    if {![llength $flops]} { error "scan chain $chain has no flops" }
    for {set turn 0} {[first_stage [lindex $flops end] $clock]} {incr turn} {
        if {$turn == [llength $flops]} { error "scan chain $chain holds first stages only" }
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm scan_out\[$chain\]]
    lappend unread [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    puts $report "chain $chain clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
    incr chain
}
close $report

# TIED OUTPUTS
# The scan outputs were tied low through buffers until now. Those cells are removed once they drive nothing.
while {[llength $unread]} {
    set net [lindex $unread 0]
    set unread [lrange $unread 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend unread [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
