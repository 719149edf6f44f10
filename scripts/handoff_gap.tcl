set views $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)

proc refuse {message} {
    puts "GAP FAILED: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    refuse "$name is not set"
}

# Each command runs with its messages caught, and an error or a warning other than the kit's own three (arcs from
# output pins, arcs that one corner's file lacks, a memory library read again) fails the run.
proc run {allowed script} {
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

proc ps {value {none "no path was timed"}} {
    if {abs($value) > 1e29} { refuse $none }
    format %.3f $value
}

# Names go on space-separated lines, so none may hold a blank.
proc word {text} {
    if {$text eq "" || [regexp {\s} $text]} { refuse "the name '$text' cannot be written as one word" }
    return $text
}

# INPUTS
set parasitics [setting GAP_SPEF]
set endpoint_count [setting GAP_ENDPOINTS 20]
set path_count [setting GAP_PATHS 3]
set given [expr {[info exists ::env(GAP_GIVEN)] ? $::env(GAP_GIVEN) : ""}]
foreach file [concat $::env(WC_LIB_FILES) $views/$name.v $views/${name}_func.sdc $parasitics $given] {
    if {![file readable $file]} { refuse "cannot read $file" }
}

# NETLIST, SPEF AND SDC
# Loaded as the hand-off notes load them, with the worst corner alone.
set kit_warnings {1111 1140 1212}
define_corners WC
foreach lib $::env(WC_LIB_FILES) {
    run $kit_warnings [list read_liberty -corner WC $lib]
}
run {} [list read_verilog $views/$name.v]
run {} [list link_design $name]
run {} [list read_sdc $views/${name}_func.sdc]
run {} [list read_spef -corner WC $parasitics]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
    refuse "the timer does not report time in ps and capacitance in fF"
}
puts "GAP spef [word $parasitics]"

# PARASITICS
# A driver that the SPEF leaves out may only be one whose net reaches no load, such as a spare gate's output or an
# unused input port.
set annotation [run {} {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    refuse "no parasitic annotation report"
}
set section ""
set dangling 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    # The net of an input port carries the port's name.
    if {[llength [get_pins -quiet $driver]]} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    } elseif {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
    } else {
        refuse "the annotation report names $driver, which is neither a pin nor a port"
    }
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$section eq "partially unannotated"} {
        refuse "the net of driver $driver is only partly annotated by $parasitics"
    }
    if {$loads} {
        refuse "net [get_full_name $net] is not annotated by $parasitics, though its driver $driver has $loads loads"
    }
    incr dangling
}
if {$dangling != $unannotated + $partial} {
    refuse "$unannotated unannotated drivers reported, $dangling listed"
}
puts "GAP annotation unannotated $unannotated without_loads $dangling"

# INTERNAL PATHS
# The worst slack of every path is taken first, as the hand-off notes give it. Paths that start at an input or end
# at an output are then dropped, so that only register and memory paths remain.
puts "GAP setup all [ps [worst_slack -max]]"
set_false_path -setup -from [all_inputs -no_clocks]
set_false_path -setup -to [all_outputs]
puts "GAP setup internal [ps [worst_slack -max] {no internal path was timed}]"

# A path end loses its path at the next search, so its slack, ends and points are taken first.
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
                 -sort_by_slack] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[get_property $start is_port] || [get_property $finish is_port]} {
        refuse "the path from [get_full_name $start] to [get_full_name $finish] is not internal"
    }
    set points {}
    foreach point [get_property $end points] {
        lappend points [$point edge] [get_full_name [$point pin]]
    }
    lappend worst [list [get_property $end slack] [get_full_name $finish] [get_full_name $start] $points]
}
if {![llength $worst]} {
    refuse "no internal path was timed"
}
set worst [lrange $worst 0 $endpoint_count-1]
set rank 0
foreach path $worst {
    lassign $path slack finish start
    set pin_slack [get_property [get_pins $finish] slack_max]
    if {abs($pin_slack - $slack) > 0.001} {
        refuse "$finish has a slack of $pin_slack ps at the pin and $slack ps on its worst path"
    }
    puts "GAP endpoint [incr rank] [ps $slack] [word $finish] [word $start]"
}

# PATH STAGES
# Each path is reported in full, with the clock paths expanded, by its pins and their edges, so that the same path
# can be reported again with another SPEF. Every line of the report must be read.
set number {-?[0-9]+\.[0-9]+}
proc report_stages {tag points {expected ""}} {
    global number
    set options {}
    foreach {edge pin} [lrange $points 0 end-2] {
        set found [get_pins -quiet $pin]
        if {[llength $found] != 1} { refuse "$tag: no pin $pin" }
        lappend options [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $found
    }
    lassign [lrange $points end-1 end] edge pin
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} { refuse "$tag: no pin $pin" }
    lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $found
    set report [run {} [list report_checks -path_delay max -format full_clock_expanded \
        -fields {fanout capacitance slew input_pin net} -digits 3 -no_line_splits {*}$options]]
    if {[regexp -all {Startpoint:} $report] != 1} {
        refuse "$tag: the report holds [regexp -all {Startpoint:} $report] paths, not one"
    }

    set start_pin [lindex $points 1]
    set section launch
    set lines {}
    set previous ""
    set net -
    set data {}
    set arrival ""
    set required ""
    set slack ""
    set body 0
    foreach line [split $report "\n"] {
        if {[regexp {^-+$} $line]} {
            set body 1
            continue
        }
        if {!$body || [string trim $line] eq ""} continue
        if {[regexp "^\\s*(\\d+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\\S+)\\)$" \
                 $line -> fanout cap slew delay time edge pin cell]} {
            if {$pin eq $start_pin && $section eq "launch"} { set section data }
            set previous [list $section out $edge $pin $cell $fanout $cap $slew $delay $time]
            lappend lines $previous
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\\S+)\\)$" \
                       $line -> slew delay time edge pin cell]} {
            lappend lines [list $section in $edge $pin $cell - - $slew $delay $time $net]
        } elseif {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
            if {$previous eq ""} { refuse "$tag: net $net follows no driver" }
            lset lines end [concat [lindex $lines end] [list $net]]
            set previous ""
        } elseif {[regexp "^\\s*($number)\\s+data arrival time$" $line -> value]} {
            # The summary under the required time repeats the arrival, negated.
            if {$arrival eq ""} {
                set arrival $value
                set section capture
            } elseif {abs($value + $arrival) > 0.0015} {
                refuse "$tag: two arrival times, $arrival and $value"
            }
        } elseif {[regexp "^\\s*($number)\\s+data required time$" $line -> value]} {
            if {$required ne "" && $value != $required} { refuse "$tag: two required times" }
            set required $value
        } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(\[A-Za-z_\]\[A-Za-z0-9_ ()\]*\[A-Za-z)\])$" $line -> delay time what]} {
            lappend lines [list $section adjust $delay $time [string map {" " _} $what]]
        } else {
            refuse "$tag: unread report line: $line"
        }
    }
    if {$arrival eq "" || $required eq "" || $slack eq ""} {
        refuse "$tag: the report gives no arrival, required time or slack"
    }
    if {$expected ne "" && abs($expected - $slack) > 0.002} {
        refuse "$tag: the report gives a slack of $slack ps, the path end $expected ps"
    }

    # The data path of the report must be the one asked for.
    set reported {}
    foreach line $lines {
        if {[lindex $line 0] eq "data"} { lappend reported [lindex $line 2] [lindex $line 3] }
    }
    if {$reported ne $points} {
        refuse "$tag: the report takes another path than the one given"
    }

    puts "GAP path $tag $slack $arrival $required [word [lindex $points 1]] [word [lindex $points end]]"
    foreach line $lines {
        if {[lindex $line 1] eq "adjust"} {
            lassign $line section kind delay time what
            puts "GAP adjust $tag $section $delay $time [word $what]"
            continue
        }
        lassign $line section kind edge pin cell fanout cap slew delay time net
        if {[llength $line] != 11} { refuse "$tag: no net for $pin" }
        puts "GAP point $tag $section $kind $edge [word $pin] [word $cell] [word $net] $fanout $cap $slew $delay $time"
    }
}

set index 0
foreach path [lrange $worst 0 $path_count-1] {
    lassign $path slack finish start points
    report_stages own[incr index] $points $slack
}

# GIVEN PATHS AND ENDPOINTS
# Paths and endpoints of a run with the other SPEF, one to a line: "path TAG EDGE PIN EDGE PIN ..." or
# "endpoint PIN".
if {$given ne ""} {
    set source [open $given]
    set lines [split [string trimright [read $source] "\n"] "\n"]
    close $source
    foreach line $lines {
        set words [split $line " "]
        if {[lindex $words 0] eq "path" && [llength $words] >= 6 && [llength $words] % 2 == 0} {
            report_stages [lindex $words 1] [lrange $words 2 end]
        } elseif {[lindex $words 0] eq "endpoint" && [llength $words] == 2} {
            set pin [get_pins -quiet [lindex $words 1]]
            if {[llength $pin] != 1} { refuse "no endpoint [lindex $words 1]" }
            puts "GAP given_endpoint [ps [get_property $pin slack_max]] [lindex $words 1]"
        } else {
            refuse "$given: unread line: $line"
        }
    }
}
puts "GAP PASSED: [llength $worst] endpoints, [expr {min($path_count, [llength $worst])}] paths"
