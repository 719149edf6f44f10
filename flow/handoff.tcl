source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

# CONSTRAINTS
# The views are written from a copy of the SDC without set_driving_cell, since the driving cell of the clock port
# would otherwise be counted into every arc of the model.
set copy $out/sdc_$corner
file mkdir $copy
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
    set source [open $sdc]
    set text [read $source]
    close $source
    set target [open $copy/[file tail $sdc] w]
    puts -nonewline $target [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
    close $target
}
set ::clock_tree_built 1
read_sdc $copy/[file tail $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
file delete -force $copy

# ABSTRACT
# It does not depend on the corner, so the first session writes it.
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef

    # POWER PINS
    # The supply pins must be the straps on the top supply layer, where the node grid lands on them.
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    set top_level 0
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    format %.3f [expr {double($value) / $dbu}]
                }]
                dict lappend straps $supply [list [$layer getName] {*}$rect]
                set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
            }
        }
    }
    set source [open $out/$name.lef]
    set lef [read $source]
    close $source
    foreach supply {VDD VSS} {
        set expected [lsort [lmap strap [dict get $straps $supply] {
            if {[$tech findLayer [lindex $strap 0]] ne [$tech findRoutingLayer $top_level]} continue
            set strap
        }]]
        if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> body]} {
            error "handoff: $name.lef has no $supply pin"
        }
        set found {}
        set layer ""
        foreach line [split $body "\n"] {
            regexp {^\s*LAYER (\S+) ;} $line -> layer
            if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
                lappend found [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
            }
        }
        if {[lsort $found] ne $expected} {
            error "handoff: the $supply pin of $name.lef is not the [llength $expected] straps on\
                [[$tech findRoutingLayer $top_level] getName]"
        }
    }

    # OBSTRUCTIONS
    # The writer blocks every layer in use over the whole die. Only the routing layers under the top supply layer keep
    # that, so the supply pins stay open to the node grid. Implant layers are left to the outline.
    set kept {}
    set keep 0
    set inside 0
    foreach line [split [string trimright $lef "\n"] "\n"] {
        if {$line eq "  OBS"} {
            set inside 1
        } elseif {$inside && $line eq "  END"} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            set layer [$tech findLayer $layer]
            set keep [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level}]
        }
        if {$inside && !$keep && $line ne "  OBS"} continue
        lappend kept $line
    }
    set target [open $out/$name.lef w]
    puts $target [join $kept "\n"]
    close $target
}
