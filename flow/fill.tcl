# Filler cells in every gap of the rows

source [file join [file dirname [info script]] load.tcl]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

save_stage
