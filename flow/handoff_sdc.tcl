source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
foreach corner $corners {
    read_spef -corner $corner $out/${name}_$corner.spef
}

# TIMER SETTINGS
# Settings of the timer in use that keep its figures comparable with those of the load, if the make include names any.
if {[info exists ::env(HANDOFF_TIMING_TCL)]} {
    source $::env(HANDOFF_TIMING_TCL)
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
# dropped, every variable that the helper filled is written out as the words it gave in this session, and a case
# value of 1 on scan_en gives way to a note. The grade's settings that the SDC reads from the environment are written
# out as their values, since the node top reads the file without them.
proc resolve_file {path} {
    set source [open $path]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    set text {}
    foreach line $lines {
        if {[regexp {^\s*source\s+/opt/signoff/} $line]} continue
        foreach name [regexp -all -inline {\$::env\((\w+)\)} $line] {
            if {[string match {$*} $name]} continue
            if {![info exists ::env($name)]} {
                error "handoff_sdc: $path reads $name from the environment, which this session does not set: $line"
            }
            set line [string map [list "\$::env($name)" $::env($name)] $line]
        }
        if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\]\s*$} $line]} {
            while {[llength $text] && [regexp {^\s*#} [lindex $text end]]} {
                set text [lrange $text 0 end-1]
            }
            lappend text {*}$::scan_en_note
            set ::scan_en_free 1
            continue
        }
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
        if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|::env\(} $line]} {
            error "handoff_sdc: $path has a line that the hand-off cannot resolve: $line"
        }
        lappend text $line
    }
    return $text
}

# Note in place of the case value on scan_en
set scan_en_note {
    "# Scan shift holds scan_en high, but it is left free here so that the clock gates stay clock gates. With SE held"
    "# at 1, OpenSTA passes only the falling clock edge through the kit's ICG cells, and every register behind a gate"
    "# would go untimed. The functional paths are therefore timed at the shift period too."
}
set scan_en_free 0
set resolved {}
set reference {}
set text [resolve_file $sdc]

# SCAN ENABLE IN BOTH DOMAINS
# Once the case value is gone, scan_en reaches the scan flops of both clocks. The sign-off SDC budgets it against clk
# alone, so the hclk flops would fall under the bound between the two clocks. It takes the fabric inputs' budget
# against hclk too, and each clock's budget is kept to its own flops.
if {$scan_en_free} {
    set fabric_lines [lsearch -all -inline -regexp $text {^set_input_delay -clock hclk .*\$fabric_in$}]
    set budget {}
    foreach line $fabric_lines {
        if {[regexp {\-(max|min) ([-0-9.]+) \$fabric_in$} $line -> side value]} { dict set budget $side $value }
    }
    if {[dict size $budget] != 2} {
        error "handoff_sdc: no fabric input budget to give scan_en against hclk"
    }
    set fabric_pin [dict get $reference hclk]
    set scan_en_lines [list "" "# SCAN ENABLE IN BOTH DOMAINS" \
        "# scan_en reaches the scan flops of both clocks, so it has the fabric inputs' budget against hclk as well," \
        "# and each clock's budget holds for its own flops only." \
        "set_input_delay -clock hclk -reference_pin \[get_pins {$fabric_pin}\] -max [dict get $budget max] -add_delay \[get_ports scan_en\]" \
        "set_input_delay -clock hclk -reference_pin \[get_pins {$fabric_pin}\] -min [dict get $budget min] -add_delay \[get_ports scan_en\]" \
        "set_false_path -from \[get_clocks clk\] -through \[get_ports scan_en\] -to \[get_clocks hclk\]" \
        "set_false_path -from \[get_clocks hclk\] -through \[get_ports scan_en\] -to \[get_clocks clk\]"]
    foreach line $scan_en_lines {
        if {$line ne "" && ![string match "#*" $line]} { eval $line }
    }
    lappend text {*}$scan_en_lines
}

# HAND-OFF CONSTRAINTS IN THIS SESSION
# The load must reproduce these figures from the stand-alone file.
if {$scan_en_free} {
    unset_case_analysis [get_ports scan_en]
    puts "handoff_sdc: $mode, scan_en left free"
}
foreach corner $corners {
    puts [format "handoff_sdc: %s %s, hand-off SDC, setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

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
