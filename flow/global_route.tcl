# Global route, timing repair on the routes, and antenna repair

source [file join [file dirname [info script]] load.tcl]

foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
set reports $::env(REPORT_DIR)
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints
report_timing_summary routed_estimate

# Repair
# Cells that the repair adds are routed in the same session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Where a layout asks for it (POWER_RECOVERY), cells on paths with slack to
# spare are sized down for power, keeping POWER_RECOVERY_MARGIN of setup
# slack for the routes to come. Threshold flavours are left to the leakage
# recovery on the routed database.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
    repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN) -skip_vt_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
}
adopt_new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antennas
if {$::env(DIODE_CELL) ne ""} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    check_antennas -report_file $reports/antennas_global.txt
}
check_placement -verbose
check_supplies

save_stage

estimate_parasitics -global_routing
read_constraints
report_timing_summary global_route
