source [file join [file dirname [info script]] load.tcl]

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layers {M5 M6}

# MEMORY CLOCK PINS
# Each memory is clocked through a clock gate of its own, enabled by the access. The gates leave the tree while it
# is built and join it afterwards, so that the memories are not balanced on a macro tree of their own ahead of the
# flops.
set memory_clocks {}
set memory_gate_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "memory clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        lappend memory_clocks [$gate findITerm CLK]
        lappend memory_gate_nets [[$gate findITerm GCLK] getNet]
    }
}

# SINK CENTROID
# Every flop of clk counts, behind clock gates too, and so does every memory clock pin.
set clk_port [$block findBTerm clk]
set pending [list [$clk_port getNet]]
set seen {}
set sink_x 0.0
set sink_y 0.0
set sinks 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getNet] in $memory_gate_nets} continue
        if {[regexp {^(ICG|BUF|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr sinks
    }
}
foreach iterm $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
}
set centroid [list [expr {$sink_x / $sinks / $dbu}] [expr {$sink_y / $sinks / $dbu}]]
foreach iterm $memory_clocks {
    $iterm disconnect
}

# TRUNK
# The clock enters at the southwest corner. A strong buffer at the pin drives a trunk on M6 and M7 to the root buffer
# at the balance point, which drives the tree.
set pin_box [lindex [[lindex [$clk_port getBPins] 0] getBoxes] 0]
set pin_place [list [expr {double([$pin_box xMax]) / $dbu + 3}] [expr {double([$pin_box yMin]) / $dbu}]]
lassign $pin_place pin_x pin_y
lassign $centroid centroid_x centroid_y
set pull $::env(CTS_ROOT_PULL)
set root_place [list [expr {$centroid_x + $pull * ($pin_x - $centroid_x)}] [expr {$centroid_y + $pull * ($pin_y - $centroid_y)}]]
lassign $root_place root_x root_y

set trunk_drive [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk -location $pin_place \
    -buffer_name clk_trunk_drive -net_name clk_pin]
set trunk_drive [$block findInst [get_name $trunk_drive]]
set root_drive [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net [[[$trunk_drive findITerm Y] getNet] getName] \
    -location $root_place -buffer_name clk_root_drive -net_name clk_trunk]
set root_drive [$block findInst [get_name $root_drive]]
set trunk_nets [list [[$root_drive findITerm A] getNet]]
set root_net [[$root_drive findITerm Y] getNet]
if {[[$trunk_drive findITerm Y] getNet] ne [lindex $trunk_nets 0]} { error "the clock trunk is not joined as planned" }
[lindex $trunk_nets 0] rename clk_trunk
$root_net rename clk_root

# Repeaters split the trunk into equal lengths, each driven from the one before.
set repeaters $::env(CTS_TRUNK_REPEATERS)
for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set place [list [expr {$pin_x + $share * ($root_x - $pin_x)}] [expr {$pin_y + $share * ($root_y - $pin_y)}]]
    set repeater [insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins [list [get_name $root_drive]/A] \
        -location $place -buffer_name clk_trunk_repeater -net_name clk_trunk]
    lappend trunk_nets [[[$block findInst [get_name $repeater]] findITerm Y] getNet]
}
puts [format "clock trunk: from %.1f %.1f to the root at %.1f %.1f, %d repeaters, sink centroid %.1f %.1f of %d sinks" \
    $pin_x $pin_y $root_x $root_y $repeaters $centroid_x $centroid_y $sinks]

# The kit's width table allows 0.032 um and then 0.16 um on M6 and M7, and wider wires need bar vias that the router
# does not make, so the trunk keeps the least width and gets double spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$net getName]
}

# TREE
# The gated subtrees are built first, so that the tree under the root sees their delay and balances them against
# the free flops. Built in one call, gated branches come out over 100 ps late.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ni $memory_gate_nets} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis -clk_nets {clk_root hclk} -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)

# The tree builder puts a root buffer of its own right behind the trunk's. It adds a stage for nothing, so its loads
# move up to the trunk's root buffer.
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend root_loads $iterm }
}
if {[llength $root_loads] == 1 && [string match BUF* [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
    set extra [[lindex $root_loads 0] getInst]
    set below [[$extra findITerm Y] getNet]
    set moved {}
    foreach iterm [$below getITerms] {
        if {![$iterm isOutputSignal]} { lappend moved $iterm }
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $root_net
    }
    puts "clock root: [$extra getName] removed, [llength $moved] loads moved to [$root_net getName]"
    odb::dbInst_destroy $extra
    odb::dbNet_destroy $below
}

# POINTER LOOP LEAF
# The pointer loop runs from the key stage to the issue stage and the visit planner. Its registers were spread over
# leaves of two branches, so that the derates between launch and capture cost setup and brought hold buffers into
# the loop. They are moved onto one leaf buffer of their own, so that launch and capture share the whole tree.
# That buffer drives the loop's whole spread and is slower than a leaf, so it hangs from the net above that leaf
# which brings the loop nearest its mean arrival before the move. Registers behind clock gates stay where they are.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
proc tree_nets {root_net} {
    set nets {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}
set ungated_nets [tree_nets $root_net]
proc loop_cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {![llength $matched]} { error "no cell matches $pattern" }
        lappend found {*}[lmap cell $matched { [ord::get_db_block] findInst [get_full_name $cell] }]
    }
    return [lsort -unique $found]
}
set key_stage [loop_cells $::env(CTS_LOOP_KEY_STAGE)]
set loop_ends [loop_cells $::env(CTS_LOOP_ENDS)]

# Registers that the key stage reaches through logic alone
set reached {}
set pending {}
set seen [dict create]
foreach inst $key_stage {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        # The scan chain is no part of the loop.
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            lappend reached $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
set loop_registers {}
set gated 0
set candidates $key_stage
foreach inst $reached {
    if {$inst in $loop_ends} { lappend candidates $inst }
}
foreach inst [lsort -unique $candidates] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] in $ungated_nets} {
        lappend loop_registers $inst
    } else {
        incr gated
    }
}
if {![llength $loop_registers]} { error "no register of the pointer loop found on the tree" }

set count_on [dict create]
set sum_x 0.0
set sum_y 0.0
set loop_target 0.0
foreach inst $loop_registers {
    dict incr count_on [[$inst findITerm CLK] getNet]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set loop_target [expr {$loop_target + [get_property $clock_pin arrival_max_rise] * $ps_per_unit}]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set home_leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $count_on] 0]
set home_parent [[[$home_leaf getFirstOutput] getInst] findITerm A]
set home_parent [$home_parent getNet]
set loop_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]] \
    clkbuf_pointer_loop]
set loop_net [odb::dbNet_create $block clknet_pointer_loop]
$loop_net setSigType CLOCK
[$loop_buffer findITerm A] connect $home_parent
[$loop_buffer findITerm Y] connect $loop_net
$loop_buffer setLocation [expr {round($sum_x / [llength $loop_registers])}] \
    [expr {round($sum_y / [llength $loop_registers])}]
$loop_buffer setPlacementStatus PLACED
set emptied 0
foreach inst $loop_registers {
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $loop_net
    # A leaf left with no load goes with its buffer.
    if {[llength [$old_leaf getITerms]] == 1} {
        set driver [[$old_leaf getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_leaf
        incr emptied
    }
}
set loop_target [expr {$loop_target / [llength $loop_registers]}]
set loop_pin [sta::db_to_sta_pin [[lindex $loop_registers 0] findITerm CLK]]
set candidates [list $home_parent]
while {[lindex $candidates end] ne $root_net} {
    lappend candidates [[[[[lindex $candidates end] getFirstOutput] getInst] findITerm A] getNet]
}
set best ""
foreach net $candidates {
    [$loop_buffer findITerm A] disconnect
    [$loop_buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [expr {[get_property $loop_pin arrival_max_rise] * $ps_per_unit}]
    if {$best eq "" || abs($arrival - $loop_target) < abs($best_arrival - $loop_target)} {
        set best $net
        set best_arrival $arrival
    }
}
[$loop_buffer findITerm A] disconnect
[$loop_buffer findITerm A] connect $best
puts [format "pointer loop: %d registers from %d leaves moved to %s under %s, %d behind clock gates left, %d leaves\
    emptied, at %.1f ps at SS against %.1f ps before" [llength $loop_registers] [dict size $count_on] \
    [$loop_net getName] [$best getName] $gated $emptied $best_arrival $loop_target]

# GATED LOOP SOURCES
# Registers behind clock gates launch into the loop's registers too, the visit planner's queue head among them. Hung
# where the tree builder put them, they are clocked ahead of the loop's leaf at FF, and hold repair then buffers the
# issue stage's inputs. Each such gate moves to a net of the loop buffer's branch, straight or through a clock buffer
# of its own, timed at FF against the loop's registers and at SS against the earliest flop. A gate left on another
# branch drifts from the loop once the wires are extracted. The gate's delay does not scale with the buffers' from SS
# to FF, so the tap that is just late enough at FF can clock the gate's registers last of all at SS: at 1.2 GHz the
# queue head's registers ran 34 ps after the loop there and set a skew of 82.5 ps. Of the taps that do not clock the
# registers ahead of the loop at FF, the one that clocks them earliest at SS wins.
set pending {}
foreach inst $loop_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
        lappend pending [$iterm getNet]
    }
}
set seen [dict create]
set gate_sources [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            set clock_net [[$inst findITerm CLK] getNet]
            if {![string match SDF* [$master getName]]} continue
            if {$clock_net in $ungated_nets || $clock_net eq $loop_net} continue
            set driver [[$clock_net getFirstOutput] getInst]
            while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
            }
            dict lappend gate_sources $driver [$inst getName]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isOutputSignal] || [$input getNet] eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
            lappend pending [$input getNet]
        }
    }
}

proc mean_arrival {names corner} {
    set sum 0.0
    foreach name $names {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 [get_pins $name/CLK]
        set text [sta::redirect_string_end]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $name" }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $names]}]
}
proc latest_arrival {names corner} {
    set latest -1e30
    foreach name $names {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 [get_pins $name/CLK]
        set text [sta::redirect_string_end]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $name" }
        set latest [expr {max($latest, $late)}]
    }
    return $latest
}
set all_flop_clocks [all_registers -clock clk -clock_pins]
proc earliest_flop {} {
    set earliest 1e30
    foreach pin $::all_flop_clocks {
        set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    return [expr {$earliest * $::ps_per_unit}]
}
set loop_names [lmap inst $loop_registers { $inst getName }]
set taps [concat [lreverse $candidates] [list $loop_net]]
set source_index 0
dict for {gate names} $gate_sources {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "[lindex $names 0] launches into the loop from a clock that no gate drives"
    }
    set clock_pin [$gate findITerm CLK]
    set old_tap [$clock_pin getNet]
    set before [expr {[mean_arrival $names BC] - [mean_arrival $loop_names BC]}]
    set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] \
        clkbuf_loop_source_$source_index]
    set delay_net [odb::dbNet_create $block clknet_loop_source_$source_index]
    incr source_index
    $delay_net setSigType CLOCK
    [$delay_buffer findITerm Y] connect $delay_net
    lassign [$gate getLocation] gate_x gate_y
    $delay_buffer setLocation $gate_x $gate_y
    $delay_buffer setPlacementStatus PLACED
    set best_tap ""
    foreach tap $taps {
        foreach buffered {0 1} {
            $clock_pin disconnect
            [$delay_buffer findITerm A] disconnect
            if {$buffered} {
                [$delay_buffer findITerm A] connect $tap
                $clock_pin connect $delay_net
            } else {
                $clock_pin connect $tap
            }
            estimate_parasitics -placement
            set offset [expr {[mean_arrival $names BC] - [mean_arrival $loop_names BC]}]
            set spread [expr {[latest_arrival $names WC] - [earliest_flop]}]
            puts [format "pointer loop: %s on %s%s, %+.1f ps from the loop at FF, %.1f ps after the earliest flop at\
                SS" [$gate getName] [$tap getName] [expr {$buffered ? " through a buffer" : ""}] $offset $spread]
            # Without a tap at or after the loop at FF, the latest there.
            set allowed [expr {$offset >= 0}]
            if {$best_tap eq "" || ($allowed && !$best_allowed) || ($allowed && $best_allowed && $spread < $best_spread) ||
                (!$allowed && !$best_allowed && $offset > $best_offset)} {
                set best_tap $tap
                set best_buffered $buffered
                set best_offset $offset
                set best_allowed $allowed
                set best_spread $spread
            }
        }
    }
    $clock_pin disconnect
    [$delay_buffer findITerm A] disconnect
    if {$best_buffered} {
        [$delay_buffer findITerm A] connect $best_tap
        $clock_pin connect $delay_net
    } else {
        $clock_pin connect $best_tap
        odb::dbInst_destroy $delay_buffer
        odb::dbNet_destroy $delay_net
    }
    estimate_parasitics -placement
    puts [format "pointer loop: %s with %d registers into the loop moved from %s to %s%s, %+.1f ps from the loop at FF\
        against %+.1f ps before, %+.1f ps at SS" [$gate getName] [llength $names] [$old_tap getName] \
        [$best_tap getName] [expr {$best_buffered ? " through a buffer" : ""}] $best_offset $before \
        [expr {[mean_arrival $names WC] - [mean_arrival $loop_names WC]}]]
}

# MEMORY CLOCK GATES JOIN THE TREE
# A memory clock pin loads as much as fifty flops, so its clock gate stands beside it and drives it alone. A memory
# clocked at the depth of the flops needs three or four hold buffers on each input for its 50 ps hold time, and each
# stage nearer the root clocks it about 20 ps earlier at FF and saves one, while its read paths gain as much and its
# address and data paths lose it. Each gate is tried on every net of the branch down to its nearest leaf, timed at SS
# on estimated wires, and takes the tap that puts the memory clock pin nearest CTS_MEMORY_LEAD ahead of the latest
# flop. No tap may clock it more than the skew limit less CTS_SKEW_MARGIN ahead of that flop.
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
# The timer's own capture runs its body in a scope of its own, so procs redirect the report instead.
proc late_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $pin in $corner" }
    return $late
}
# A gate on a net high in the tree loads it with a long wire and delays every flop below, so the latest flop is
# timed again with each tap tried.
set flop_clocks [all_registers -clock clk -clock_pins]
proc latest_flop {} {
    set latest -1e30
    foreach pin $::flop_clocks {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return [expr {$latest * $::ps_per_unit}]
}
estimate_parasitics -placement
puts [format "memory clock: latest flop at %.1f ps at SS before the taps" [latest_flop]]

# Only leaves of the ungated tree under the root qualify, because the memories are clocked by clk itself.
set leaves {}
set parent [dict create]
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [[$net getFirstOutput] getInst]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set below [[[$iterm getInst] findITerm Y] getNet]
            dict set parent $below $net
            lappend pending $below
        } elseif {[string match SDF* $master]} {
            set leaf 1
        }
    }
    if {$leaf} { lappend leaves $driver }
}
set memory_taps {}
foreach iterm $memory_clocks {
    set gate [$iterm getInst]
    foreach found [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$found getInst] getMaster] isBlock]} { set memory_pin $found }
    }
    lassign [$memory_pin getAvgXY] found x y
    set macro_box [[$memory_pin getInst] getBBox]
    set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    $gate setLocation [expr {$x + $side * 3 * $dbu}] $y
    $gate setPlacementStatus PLACED
    set pin_name "[[$memory_pin getInst] getName]/[[$memory_pin getMTerm] getName]"

    set leaf [nearest_leaf $iterm $leaves]
    set path [list [[$leaf findITerm Y] getNet]]
    while {[dict exists $parent [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $parent [lindex $path 0]]]
    }
    set best ""
    foreach tap $path {
        $iterm connect $tap
        estimate_parasitics -placement
        set arrival [late_arrival $pin_name WC]
        set latest [latest_flop]
        $iterm disconnect
        set allowed [expr {$arrival >= $latest - $::env(CTS_SKEW_LIMIT) + $::env(CTS_SKEW_MARGIN)}]
        set distance [expr {abs($arrival - ($latest - $::env(CTS_MEMORY_LEAD)))}]
        # The nearest allowed tap wins, and without one the latest.
        if {$best eq "" || ($allowed && (!$best_allowed || $distance < $best_distance)) ||
            (!$allowed && !$best_allowed && $arrival > $best_arrival)} {
            set best $tap
            set best_allowed $allowed
            set best_distance $distance
            set best_arrival $arrival
            set best_latest $latest
        }
    }
    if {!$best_allowed} {
        puts [format "memory clock: no tap of %s within the skew limit, the latest taken" [$gate getName]]
    }
    $iterm connect $best
    lappend memory_taps [list $gate $best $pin_name $path]
    puts [format "memory clock: %s from %s, stage %d of %d, pin at %.1f ps at SS, latest flop at %.1f ps" \
        [$gate getName] [$best getName] [lsearch $path $best] [expr {[llength $path] - 1}] $best_arrival $best_latest]
}

# The taps taken later can delay the latest flop past what an earlier one allowed, so any memory that ends up too
# early moves one stage down its branch until every one is within the limit.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set earliest_allowed [expr {[latest_flop] - $::env(CTS_SKEW_LIMIT) + $::env(CTS_SKEW_MARGIN)}]
    set moved 0
    set index 0
    foreach entry $memory_taps {
        lassign $entry gate tap pin_name path
        set stage [lsearch $path $tap]
        if {[late_arrival $pin_name WC] < $earliest_allowed && $stage < [llength $path] - 1} {
            set tap [lindex $path $stage+1]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $tap
            lset memory_taps $index [list $gate $tap $pin_name $path]
            puts "memory clock: [$gate getName] moved down to [$tap getName]"
            incr moved
        }
        incr index
    }
    if {!$moved} break
}
global_connect
detailed_placement

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS BEHIND THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TREE FIGURES BEFORE REPAIR
estimate_parasitics -placement
set trunk_file [open $::env(REPORTS_DIR)/4_cts_trunk.txt w]
foreach corner [split $::env(REPORT_CORNERS)] {
    foreach pin [list [$root_drive getName]/A [$root_drive getName]/Y] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
        if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            puts $trunk_file [format "clk %s %s late_ps %.1f" $corner $pin $late]
        }
    }
}
close $trunk_file

# REPAIR
# Setup is repaired at SS and hold at FF in one session. The hold margin is kept for the change from estimated to
# extracted wires.
hold_control_registers LOCKED
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_limits
detailed_placement
check_placement
hold_control_registers PLACED

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def

# REPORTS
estimate_parasitics -placement
set report_name 4_cts
source [file join [file dirname [info script]] report.tcl]

# INSERTION DELAY AND SKEW
# Each flop's clock arrival is taken midway between its early and late arrival, as port budgets count it. Clock
# gates are left out, since a gate's own pin is early by design. The memories follow with their late arrivals.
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
        set late_arrivals {}
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp "\\($clock \\^\\) r (\[0-9.]+):(\[0-9.]+)" $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2}]
                lappend late_arrivals $late
            }
        }
        set arrivals [lsort -real $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        puts $clock_report [format "%s %s flops %d insertion_ps min %.1f max %.1f skew_ps %.1f" \
            $clock $corner [llength $arrivals] $low $high [expr {$high - $low}]]
        if {$clock ne "clk"} continue

        # Late arrivals over every sink, the memory clock pins included, as the skew limit counts them
        foreach entry $memory_taps {
            lassign $entry gate tap pin_name path
            set pin_late [late_arrival $pin_name $corner]
            lappend late_arrivals $pin_late
            puts $clock_report [format "memory %s %s tap %s tap_ps %.1f pin_ps %.1f" $pin_name $corner [$tap getName] \
                [late_arrival [$gate getName]/CLK $corner] $pin_late]
        }
        set late_arrivals [lsort -real $late_arrivals]
        puts $clock_report [format "clk %s all_sinks %d late_ps min %.1f max %.1f skew_ps %.1f" $corner \
            [llength $late_arrivals] [lindex $late_arrivals 0] [lindex $late_arrivals end] \
            [expr {[lindex $late_arrivals end] - [lindex $late_arrivals 0]}]]
    }
}
foreach corner [split $::env(REPORT_CORNERS)] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins [$root_drive getName]/Y] }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        puts $clock_report [format "clk %s trunk_ps %.1f" $corner [expr {($early + $late) / 2}]]
    }
}
puts $clock_report [format "hold_wns_BC_ps %.1f\nhold_tns_BC_ps %.1f" [worst_slack -min -corner BC] \
    [total_negative_slack -min -corner BC]]
close $clock_report
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.txt
