# Timing ECO on the routed database, for what routing left

source [file join [file dirname [info script]] load.tcl]

set spef $::env(STAGE_OUT).spef
read_extracted $spef
read_constraints
report_timing_summary routed

# Each round repairs on the extracted wires, then routes the changed nets
# again. The router keeps every wire that the repair did not touch.
set round 0
while {![timing_met] && $round < 2} {
    incr round
    puts "eco: round $round"
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
    adopt_new_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
    read_extracted $spef
    read_constraints
}
check_placement -verbose
check_supplies

save_stage
report_timing_summary eco
