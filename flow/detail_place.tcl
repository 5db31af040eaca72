# Design repair, detailed placement and the placed timing

source [file join [file dirname [info script]] load.tcl]

# Port buffers
# test_mode is held by case analysis in the flow, which buffer_ports skips.
buffer_ports
insert_buffer -buffer_cell $::env(PORT_BUFFER) -net test_mode -buffer_name test_mode_buffer

estimate_parasitics -placement
repair_design
adopt_new_cells
detailed_placement
improve_placement
check_placement -verbose
check_supplies
check_constraints

save_stage

# Placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/placed_setup.txt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/placed_endpoints.txt
report_wns -max -digits 3 > $reports/placed_summary.txt
report_tns -max -digits 3 >> $reports/placed_summary.txt
report_check_types -violators > $reports/placed_limits.txt
if {[info exists ::env(PLACED_REPORT_HOOK)]} {
    source $::env(PLACED_REPORT_HOOK)
}
