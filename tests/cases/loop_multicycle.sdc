# Deliberately bad input for scripts/path_report.tcl: a multicycle path on the pointer loop's address register.
source [file join [file dirname [info script]] .. .. constraints func.sdc]
# Bad on purpose: two cycles from the key stage to read_addr.
set_multicycle_path 2 -setup -to [get_cells u_sweep.issue_slot*]
