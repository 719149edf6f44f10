source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA
# Flops count at the size of their scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} [$master getName] -> edge size flavour]} {
        set master [$db findMaster SDF${edge}x${size}${flavour}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline is frozen at the figures of the settings, which were derived once at the target utilization, so a new
# netlist never moves it. Both must sit on the placement grid.
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc on_grid {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
foreach value [list $die_x1 $core_x0 $core_x1] {
    if {![on_grid $value $site_width]} { error "outline edge $value um is off the $site_width um site grid" }
}
foreach value [list $die_y1 $core_y0 $core_y1] {
    if {![on_grid $value $row_height]} { error "outline edge $value um is off the $row_height um row grid" }
}
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set margin $core_x0
initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline [format "cells_um2 %.1f\nmacros_um2 %.1f\nutilization_pct %.2f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\naspect %.3f" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
close $outline

# MACROS
# Positions are snapped to the site grid from the core origin.
proc snap {value step} {
    expr {round($value / $step) * $step}
}
set shell_banks {}
set home_banks {}
set queue {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {[string match *shell_bank* [$inst getName]]} { lappend shell_banks $inst } else { lappend home_banks $inst }
        }
        fakeregfile_128x64 { lappend queue $inst }
    }
}
if {[llength $shell_banks] != 4 || [llength $home_banks] != 2 || [llength $queue] != 1} {
    error "expected 4 shell banks, 2 home banks and 1 pair queue, found [llength $shell_banks], [llength $home_banks] and [llength $queue]"
}
set bank_width [expr {double([[[lindex $shell_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $shell_banks 0] getMaster] getHeight]) / $dbu}]
set queue_width [expr {double([[[lindex $queue 0] getMaster] getWidth]) / $dbu}]
set queue_height [expr {double([[[lindex $queue 0] getMaster] getHeight]) / $dbu}]
set stack_pitch [expr {ceil($bank_height / $row_height) * $row_height}]

# Shell banks: two columns of two at the west, flush with the south edge. The west column is mirrored,
# so both columns face their pins into the sweep channel between them.
set west_x [snap [expr {$margin + $::env(INGEST_WIDTH)}] $site_width]
set east_x [snap [expr {$west_x + $bank_width + $::env(SWEEP_CHANNEL)}] $site_width]
set macro_places {}
foreach inst $shell_banks x [list $west_x $west_x $east_x $east_x] orient {MY MY R0 R0} level {1 0 1 0} {
    lappend macro_places [list $inst $x [expr {$margin + $level * $stack_pitch}] $orient]
}

# Pair queue: flush with the east edge at mid height, pins facing the compaction to its west.
set queue_x [snap [expr {$margin + $core_width - $queue_width}] $site_width]
set queue_y [snap [expr {$margin + ($core_height - $queue_height) / 2}] $row_height]
lappend macro_places [list [lindex $queue 0] $queue_x $queue_y R0]

# Home banks: on the south edge below the middle of the array, pins facing each other across the home load logic.
set array_west [expr {$east_x + $bank_width}]
set array_east [expr {$queue_x - $::env(COMPACTION_WIDTH)}]
set array_middle [expr {($array_west + $array_east) / 2}]
set home_west_x [snap [expr {$array_middle - $::env(HOME_GAP) / 2 - $bank_width}] $site_width]
set home_east_x [snap [expr {$array_middle + $::env(HOME_GAP) / 2}] $site_width]
lappend macro_places [list [lindex $home_banks 0] $home_west_x $margin MY]
lappend macro_places [list [lindex $home_banks 1] $home_east_x $margin R0]

# The memory pins are M4 squares on one edge, which the router reaches only from an M4 track through the pin. Each
# macro therefore moves down, by less than a track, until its pins sit on the M4 tracks. In x the pins stay off the
# M5 tracks, since vias onto the pair queue's pins, which stand three tracks apart, short each other on M5.
set tech [$db getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_y0 track_y_count track_y_step
foreach place $macro_places {
    lassign $place inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set pin [$iterm getBBox]
    set shift_y [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_y0) % $track_y_step}]
    lassign [$inst getLocation] placed_x placed_y
    $inst setPlacementStatus PLACED
    $inst setLocation $placed_x [expr {$placed_y - $shift_y}]
    $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PINS
# Once frozen, every signal pin goes back to its place in the table, so that the node's routes to each copy stay
# valid. Without a table the pins are placed by side and band as below.
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    set table [open $::env(PIN_PLACES)]
    set placed 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $table
    if {$placed != [llength [get_ports *]]} {
        error "$::env(PIN_PLACES) places $placed pins, and the design has [llength [get_ports *]]"
    }
} else {
    # Pins stay clear of the edge stretches that a flush macro covers, where M4 has no way in.
    proc port_names {pattern} {
        lmap port [get_ports $pattern] { get_full_name $port }
    }
    set home_gap_west [expr {$home_west_x + $bank_width}]
    set queue_top [expr {$queue_y + $queue_height}]
    set_io_pin_constraint -pin_names {clk rst_n} -region left:[expr {$margin}]-[expr {$margin + 4}]
    set_io_pin_constraint -pin_names [port_names imp_*] -region left:[expr {$margin + 6}]-[expr {$margin + $core_height}]
    set_io_pin_constraint -pin_names [port_names home_*] \
        -region bottom:[expr {$home_gap_west + 1}]-[expr {$home_east_x - 1}]
    set_io_pin_constraint -pin_names [port_names pair_*] \
        -region right:[expr {$queue_top + 2}]-[expr {$margin + $core_height}]
    set_io_pin_constraint -pin_names [concat [port_names ahb_*] hclk hresetn scan_en scan_in\[7\] scan_out\[7\]] \
        -region top:*

    # Chains 0 to 6 run in vertical bands of the clk flops from west to east, so their pins go above their bands.
    set compute_chains [expr {$::env(SCAN_CHAINS) - 1}]
    for {set chain 0} {$chain < $compute_chains} {incr chain} {
        set band_middle [expr {$margin + ($chain + 0.5) * $core_width / $compute_chains}]
        set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
            -region top:[expr {$band_middle - 2}]-[expr {$band_middle + 2}]
    }
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 1
}

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
