set insertion_limit_ps 350.0
set skew_limit_ps 80.0

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail "$name is not set"
}

# INPUTS
# One corner per session, since each corner reads its own libraries.
set corner [setting CLOCK_CORNER WC]
set design [setting CLOCK_DEF [file join [setting RESULTS_DIR build/flow] 4_cts.def]]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set libraries [setting ${corner}_LIB_FILES]
foreach file [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS] $libraries $design \
                  [setting SDC_FILE] $parasitics] {
    if {![file readable $file]} { fail "$corner: cannot read $file" }
}

if {[catch {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_def $design
    read_sdc [setting SDC_FILE]
    set_propagated_clock [all_clocks]

    # PARASITICS
    if {$parasitics ne ""} {
        read_spef $parasitics
        set wires "extracted from [file tail $parasitics]"
    } else {
        source [file join [setting PLATFORM_DIR] setRC.tcl]
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
} message]} {
    fail "$corner: $message"
}
set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]

# SINKS
# Each register clock pin of the clock, plus every clock pin of a macro that has one among them, because a
# macro's write clock is a timing check pin that the register query leaves out.
set macro_clock_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach library_pin [get_lib_pins */[$master getName]/*] {
        if {[get_property $library_pin is_clock]} {
            dict lappend macro_clock_pins [$inst getName] [get_pins [$inst getName]/[get_name $library_pin]]
        }
    }
}

proc clock_sinks {clock macro_clock_pins} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $macro_clock_pins $owner]} {
            foreach macro_pin [dict get $macro_clock_pins $owner] {
                dict set sinks [get_full_name $macro_pin] $macro_pin
            }
        }
    }
    return $sinks
}

# LATENCY
# Insertion delay is the late rise arrival at each sink, from the port with no source latency. Skew takes the
# same arrivals, so it is the tree's own spread at this corner. The spread that the derates add is printed beside it.
proc latency {clock sinks ps_per_unit} {
    set latest -1e30
    set earliest 1e30
    set early_min 1e30
    set unclocked {}
    dict for {name pin} $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
            lappend unclocked $name
            continue
        }
        set late [expr {$late * $ps_per_unit}]
        set early [expr {$early * $ps_per_unit}]
        if {$late > $latest} {
            set latest $late
            set latest_pin $name
        }
        if {$late < $earliest} {
            set earliest $late
            set earliest_pin $name
        }
        set early_min [expr {min($early_min, $early)}]
    }
    if {[llength $unclocked]} {
        fail "$clock reaches no arrival at [llength $unclocked] sinks, such as [lindex $unclocked 0]"
    }
    return [dict create insertion $latest skew [expr {$latest - $earliest}] derated_skew [expr {$latest - $early_min}] \
        latest $latest_pin earliest $earliest_pin count [dict size $sinks]]
}

set results [dict create]
foreach clock {clk hclk} {
    if {![llength [get_clocks -quiet $clock]]} { fail "$corner: no clock $clock in [setting SDC_FILE]" }
    set sinks [clock_sinks $clock $macro_clock_pins]
    if {![dict size $sinks]} { fail "$corner: $clock reaches no register" }
    dict set results $clock [latency $clock $sinks $ps_per_unit]
}

# EVERY REGISTER MEASURED
set measured [expr {[dict get $results clk count] + [dict get $results hclk count]}]
set registers [llength [all_registers -clock_pins]]
set missing [expr {$registers - ([llength [all_registers -clock clk -clock_pins]] + \
    [llength [all_registers -clock hclk -clock_pins]])}]

# VERDICT
set compute [dict get $results clk]
set fabric [dict get $results hclk]
set passed [expr {[dict get $compute insertion] <= $insertion_limit_ps && [dict get $compute skew] <= $skew_limit_ps \
    && $missing == 0}]
puts [format "clock_report: %s %s clk insertion %.1f ps (limit %.0f) skew %.1f ps (limit %.0f, %.1f with derates)\
 over %d sinks, latest %s, earliest %s; hclk insertion %.1f ps skew %.1f ps over %d sinks; %d registers on\
 neither clock; wires %s, database %s" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner [dict get $compute insertion] $insertion_limit_ps \
    [dict get $compute skew] $skew_limit_ps [dict get $compute derated_skew] [dict get $compute count] \
    [dict get $compute latest] [dict get $compute earliest] [dict get $fabric insertion] [dict get $fabric skew] \
    [dict get $fabric count] $missing $wires [file tail $design]]
exit [expr {$passed ? 0 : 1}]
