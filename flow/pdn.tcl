# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Sized for 2% static drop at 120 mW, the top of the power estimate: about 0.5 mV on the rails at a 5.4 um M5 pitch,
# 2 mV on M5 between M6 straps and 1.5 mV on M6 between M7 straps, all fed from the M9 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps stand at the M7 pitch. At twice that pitch a single M8 strap of each net
# crossed the pair queue, and its ground drew 16.6 mV through it.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
# The rails are doubled on M2 and the via stacks to M5 start there. Stacks that began on the M1 rails left V1 cuts
# with no M2 end-cap beside the router's own, which broke V1.S.3 at every M5 strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen's default arrays leave 34, so the cut pitch is set by hand. The same
# holds for V8 against the GDS wire rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The memories carry their supplies as M4 stripes, and the core grid leaves their area to this grid. The core's M5
# pitch let only one or two straps of each net cross a memory, and the pair queue at the east edge, which no core M7
# strap reaches, drew its 3 mW through a single one, 35 mV below the pins. Each memory therefore gets its own straps on
# M5 to M7 at a fine pitch, which join the core's M8 straps that cross it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}


pdngen
