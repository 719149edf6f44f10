# Deliberately bad input for scripts/handoff_load.tcl: read after the shift SDC, it holds scan_en at 1 again.
set_case_analysis 1 [get_ports scan_en]
