set views $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set step $::env(LOAD_STEP)

proc refuse {message} {
    puts "LOAD FAILED: $message"
    exit 1
}

# Each command runs with its messages caught, and an error or a warning fails the load. The kit's own Liberty
# gives three kinds of warning that are allowed: arcs from output pins (1212), arcs that one corner's file lacks
# (1111), and a memory library read again for the next corner (1140).
proc capture {allowed script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
        puts -nonewline $messages
        refuse "$script: $result"
    }
    foreach line [split $messages "\n"] {
        if {[regexp {^Error} $line] || ([regexp {^Warning (\d+)} $line -> id] && $id ni $allowed)} {
            puts -nonewline $messages
            refuse "$script: $line"
        }
    }
    return $messages
}

proc run {allowed script} {
    set messages [capture $allowed $script]
    puts -nonewline $messages
    return $messages
}

proc read_text {path} {
    if {![file readable $path]} {
        refuse "cannot read $path"
    }
    set source [open $path]
    set text [read $source]
    close $source
    return $text
}

# The top has no sign-off helper, so the constraints must neither source a file nor call the helper.
proc check_standalone {sdc} {
    set number 0
    foreach line [split [read_text $sdc] "\n"] {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {\msource\M|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
            refuse "$sdc line $number does not stand alone: [string trim $line]"
        }
    }
}

proc check_setup_clean {} {
    set report [run {} {check_setup -verbose}]
    if {[string trim $report] ne ""} {
        refuse "check_setup is not clean"
    }
}

# Every endpoint must be timed in every mode, and any other finding of check_setup fails the load as well. The count
# is printed first, so that the log keeps it.
proc check_setup_timed {mode} {
    set report [capture {} {check_setup -verbose}]
    set untimed {}
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
            set section unconstrained
        } elseif {[regexp {^\S} $line]} {
            refuse "check_setup: $line"
        } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend untimed $name
        }
    }
    puts "LOAD netlist $mode untimed endpoints [llength $untimed]"
    if {[llength $untimed]} {
        refuse "[llength $untimed] endpoints are untimed in mode $mode, among them [join [lrange $untimed 0 2] {, }]"
    }
}

proc slack {value} {
    if {abs($value) > 1e29} {
        refuse "no path was timed"
    }
    format %.1f $value
}

# The worst slack of the paths that start or end at a port, where the macro's timing view stands in for them.
proc port_slack {side args} {
    set worst 1e30
    foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
        foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 {*}$args] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    slack $worst
}

# The least and the largest value of the rise and fall arcs between two pins, as the timer looks them up for this
# load and slew.
proc arc_values {from to side} {
    set report [run {} [list report_dcalc -from $from -to $to -$side -digits 1]]
    set values [regexp -all -inline -line {^(?:Check|Delay) = (\S+)} $report]
    if {![llength $values]} {
        refuse "no $side arc from [get_full_name $from] to [get_full_name $to]"
    }
    set numbers [lmap {line value} $values { set value }]
    list [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers]
}

set kit_warnings {1111 1140 1212}

# NETLIST, SPEF AND SDC
# The final netlist with the kit's cells and memories, each corner's SPEF, and the mode's stand-alone SDC.
if {$step eq "netlist"} {
    set mode $::env(LOAD_MODE)
    set corners $::env(HANDOFF_CORNERS)
    # A top may add constraints of its own after the mode's SDC (LOAD_EXTRA_SDC).
    set sdc_files [list $views/${name}_$mode.sdc]
    if {[info exists ::env(LOAD_EXTRA_SDC)]} {
        lappend sdc_files {*}$::env(LOAD_EXTRA_SDC)
    }
    foreach sdc $sdc_files {
        check_standalone $sdc
    }

    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env(${corner}_LIB_FILES) {
            run $kit_warnings [list read_liberty -corner $corner $lib]
        }
    }
    run {} [list read_verilog $views/$name.v]
    run {} [list link_design $name]
    foreach sdc $sdc_files {
        run {} [list read_sdc $sdc]
    }
    if {[info commands at_mean_arrival] ne ""} {
        refuse "the sign-off helper was loaded"
    }
    foreach corner $corners {
        run {} [list read_spef -corner $corner $views/${name}_$corner.spef]
    }

    # PARASITICS
    # Only a driver whose net reaches no load, such as a spare adder output, may lack parasitics.
    set annotation [run {} {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        refuse "no parasitic annotation report"
    }
    set dangling 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        set net [get_nets -quiet -of_objects [get_pins $driver]]
        set loads 0
        if {$net ni {"" NULL}} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            refuse "driver $driver has no parasitics for its $loads loads"
        }
        incr dangling
    }
    if {$dangling != $unannotated} {
        refuse "$unannotated unannotated drivers reported, $dangling listed"
    }
    puts "LOAD netlist $mode unannotated drivers $unannotated, all without loads"

    check_setup_timed $mode
    foreach corner $corners {
        puts "LOAD netlist $mode $corner setup [slack [worst_slack -max -corner $corner]]\
            hold [slack [worst_slack -min -corner $corner]]\
            port paths setup [port_slack max -corner $corner] hold [port_slack min -corner $corner]"
    }
    run {} [list report_checks -path_delay max -corner [lindex $corners 0] -format full_clock -digits 1]
    run {} [list report_checks -path_delay min -corner [lindex $corners 1] -format full_clock -digits 1]
}

# BLOCK AS A CELL
# The macro's own timing view in a wrapper, with the port budgets folded onto an ideal clock at its pins.
if {$step eq "wrapper"} {
    set corner $::env(LOAD_CORNER)
    set wrapper $::env(LOAD_WRAPPER_DIR)
    foreach lib $::env(${corner}_LIB_FILES) {
        run $kit_warnings [list read_liberty $lib]
    }
    run {} [list read_liberty $views/${name}_$corner.lib]
    run {} [list read_verilog $wrapper/${name}_wrapper.v]
    run {} [list link_design ${name}_wrapper]
    if {[get_property [get_cells u_block] ref_name] ne $name} {
        refuse "u_block is not the macro $name"
    }
    run {} [list read_sdc $wrapper/${name}_wrapper_$corner.sdc]
    check_setup_clean

    puts "LOAD wrapper $corner setup [slack [worst_slack -max]] hold [slack [worst_slack -min]]\
        port paths setup [port_slack max] hold [port_slack min]"
    foreach {clock port} {clk imp_data[0] clk home_data[0] clk pair_credit hclk ahb_hwdata[0]} {
        set from [get_pins u_block/$clock]
        set to [get_pins u_block/$port]
        puts [format "LOAD wrapper %s arc %s %s setup %.1f hold %.1f" $corner $clock $port \
            [lindex [arc_values $from $to max] 1] [lindex [arc_values $from $to min] 1]]
    }
    foreach {clock port} {clk imp_credit clk home_ready clk pair_data[0] hclk ahb_hrdata[0]} {
        set from [get_pins u_block/$clock]
        set to [get_pins u_block/$port]
        puts [format "LOAD wrapper %s arc %s %s clock-to-output %.1f to %.1f" $corner $clock $port \
            [lindex [arc_values $from $to min] 0] [lindex [arc_values $from $to max] 1]]
    }
    run {} {report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1}
    run {} {report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1}
}

if {$step ni {netlist wrapper}} {
    refuse "unknown step $step"
}
