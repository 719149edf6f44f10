source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
foreach corner $corners {
    read_spef -corner $corner $out/${name}_$corner.spef
}

# SIGN-OFF CONSTRAINTS
# The sign-off SDC is read as sign-off reads it, after the tree, so that its port delays take their reference pins
# from this layout.
set sdc $::env(HANDOFF_SDC)
set mode [file rootname [file tail $sdc]]
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners {
    puts [format "handoff_sdc: %s %s, sign-off SDC, setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# RESOLVED TEXT
# Each file is copied line by line with its comments. A common file is inlined, the helper's source line is
# dropped, and every variable that the helper filled is written out as the words it gave in this session.
proc resolve_file {path} {
    set source [open $path]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/} $line]} continue
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> file]} {
            lappend text {*}[resolve_file [file join [file dirname $path] $file]]
            continue
        }
        if {[regexp {^\s*source\M} $line]} {
            error "handoff_sdc: $path sources a file that the hand-off cannot carry: $line"
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            set words [set ::$variable]
            set index [lsearch -exact $words -reference_pin]
            if {$index < 0} {
                error "handoff_sdc: at_mean_arrival $clock gave no reference pin ($words)"
            }
            set pin [get_full_name [lindex $words $index+1]]
            dict set ::resolved $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
            dict set ::reference $clock $pin
            continue
        }
        dict for {variable words} $::resolved {
            set line [string map [list "{*}\$$variable" $words] $line]
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
            error "handoff_sdc: $path has a line that the hand-off cannot resolve: $line"
        }
        lappend text $line
    }
    return $text
}

set resolved {}
set reference {}
set text [resolve_file $sdc]

# The helper propagated the clocks, so the stand-alone file does it right after the last clock.
set last_clock [lindex [lsearch -all -regexp $text {^\s*create_clock\M}] end]
if {$last_clock eq ""} {
    error "handoff_sdc: $sdc creates no clock"
}
set text [linsert $text $last_clock+1 {set_propagated_clock [all_clocks]}]
while {[lindex $text 0] eq ""} {
    set text [lrange $text 1 end]
}

# HAND-OFF SDC
set target [open $out/${name}_$mode.sdc w]
puts $target "# Constraints of $name in mode $mode for the routed netlist and its SPEF, written by flow/handoff_sdc.tcl"
puts $target "# from $sdc. Port delays count from the clock arrival at the reference pins, which are the registers"
puts $target "# nearest the mean arrival at the corners [join $corners {, }]."
puts $target ""
puts $target [join $text "\n"]
close $target

# CLOCK ARRIVAL
# The mean arrival at the registers, midway between early and late, and the early and late arrival at the reference
# pin. A model of the macro needs these folded into its port delays, because its arcs start at the clock pin.
set table [open $out/${name}_${mode}_clocks.csv w]
puts $table "clock,corner,mean_arrival_ps,reference_pin,reference_early_ps,reference_late_ps"
dict for {clock pin} $reference {
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable report {report_arrival -scene $corner -digits 3 [get_pins $pin]}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "handoff_sdc: no rising arrival of $clock at $pin in $corner"
        }
        puts $table [format "%s,%s,%.1f,%s,%.1f,%.1f" $clock $corner $mean $pin $early $late]
    }
}
close $table
