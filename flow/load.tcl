# PLATFORM
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# CORNERS
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "WC"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(${corner}_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# LIMITS
# The case analysis on scan_en hides the slews of its buffer tree, which sign-off checks in every mode, so the case
# is lifted while slew and load are repaired. Timing repair leaves that tree alone, since its nets are constant, but
# may size its cells down, so this runs again after it.
proc repair_limits {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}
