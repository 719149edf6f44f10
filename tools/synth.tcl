# ARGUMENTS
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count $env(NUM_CORES)

# LIBRARIES
# LVT comes first because the first library sets the units.
foreach lib $env(WC_LIB_FILES) {
    read_liberty $lib
}

set_dont_use $env(DONT_USE_CELLS)

# SOURCES
read_rtl -top gyor_ipu -blackbox fakeram_256x64 -blackbox fakeregfile_128x64 $sources

# REGISTERS
# Every register of the source keeps its name and polarity so that the sign-off RTL check and the scan swap can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist -flat $out/gyor_ipu.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
