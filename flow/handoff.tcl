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

# ABSTRACT
# It does not depend on the corner, so the first session writes it.
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
file delete -force $copy
