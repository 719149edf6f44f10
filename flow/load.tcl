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
