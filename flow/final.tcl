source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/$::env(DESIGN_NAME).odb

# NETLIST
# Taps and fill carry no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] \
    $::env(FINAL_DIR)/$::env(DESIGN_NAME).v
