proc fail {message} {
    puts "path_classes: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
# A placed or routed DEF at the slow corner, with the sign-off run's parasitics where given and estimated wires
# otherwise.
set design [setting CLASS_DEF]
set report_file [setting CLASS_REPORT]
set threshold [expr {[info exists ::env(CLASS_SLACK_PS)] ? $::env(CLASS_SLACK_PS) : 80}]
set mode [expr {[info exists ::env(CLASS_MODE)] ? $::env(CLASS_MODE) : "func"}]

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
}
foreach library [setting WC_LIB_FILES] {
    read_liberty $library
}
read_def $design
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    read_spef $::env(CLASS_SPEF)
} else {
    # Clock wires as the tree's stage estimates them.
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    set_wire_rc -clock -layers {M5 M6}
    estimate_parasitics -placement
}

# Before the tree is built, clocks stay ideal. Once it is, port budgets count from the clock's mean arrival.
if {[info exists ::env(CLASS_PROPAGATED)] && $::env(CLASS_PROPAGATED)} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc constraints/$mode.sdc
}

# CLASSES
# An endpoint's class is its register's name with every index and the register's own bit taken out, so that the
# copies of one register in all rows and lanes count together.
proc class_of {pin} {
    set name [get_full_name $pin]
    regsub {/[A-Za-z0-9_]+$} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $threshold -sort_by_slack]
array set count {}
array set worst {}
array set start {}
foreach path $ends {
    set slack [get_property $path slack]
    set end_class [class_of [get_property $path endpoint]]
    set start_class [class_of [get_property $path startpoint]]
    if {![info exists count($end_class)]} {
        set count($end_class) 0
        set worst($end_class) $slack
        set start($end_class) $start_class
    }
    incr count($end_class)
}

set report [open $report_file w]
puts $report "endpoints with setup slack under $threshold ps in mode $mode at SS: [llength $ends]"
puts $report [format "%-8s %8s  %-70s %s" count worst endpoint "start of the worst path"]
foreach class [lsort -command {apply {{a b} {
    upvar #0 worst worst
    expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names count]] {
    puts $report [format "%-8d %8.1f  %-70s %s" $count($class) $worst($class) $class $start($class)]
}
close $report
puts "path_classes: [llength $ends] endpoints under $threshold ps in [array size count] classes, written to $report_file"
