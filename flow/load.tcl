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

# CONTROL REGISTERS
# Setup repair moves cells along late paths, and behind the clock tree it carried control registers up to 18 um from
# the spare groups planned around them (u_regs.pair_waited in the small slot). Repairs after the spare stage
# therefore run with the control registers locked in place, and the status is set back after legalization.
proc hold_control_registers {status} {
    set path $::env(RESULTS_DIR)/spares/registers.txt
    if {![file readable $path]} { error "no register list $path from the spare stage" }
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    set block [ord::get_db_block]
    set count 0
    foreach line $lines {
        if {![regexp {^(\S+) \S+ \S+ \S+ control$} $line -> name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "control register $name of $path is not in the design" }
        $inst setPlacementStatus $status
        incr count
    }
    puts "control registers: $count set $status"
}
