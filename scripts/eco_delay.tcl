# Latest arrival and worst setup slack at chosen pins of one routed layout at SS in the functional mode, for the
# delay that a fix adds between the start layout and the ECO's.

proc fail {message} {
    puts "eco_delay: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

# INPUTS
set design [setting DELAY_DEF]
set parasitics [setting DELAY_SPEF]
set libraries [setting WC_LIB_FILES]
foreach file [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS] $libraries $design \
                  constraints/func.sdc $parasitics] {
    if {![file readable $file]} { fail "cannot read $file" }
}
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_def $design
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# PINS
set report [open [setting DELAY_REPORT] w]
puts $report "pin,arrival_ps,slack_ps"
foreach name [setting DELAY_PINS] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "no pin $name" }
    # A path end loses its path at the next search, so its slack is taken first.
    set paths [find_timing_paths -through $pin -path_delay max]
    if {![llength $paths]} { fail "no timed path through $name" }
    set slack [get_property [lindex $paths 0] slack]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $report [format "%s,%.1f,%.1f" $name $arrival $slack]
}
close $report
puts "eco_delay: [llength [setting DELAY_PINS]] pins reported"
