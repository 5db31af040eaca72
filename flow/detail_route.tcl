# Detailed route

source [file join [file dirname [info script]] load.tcl]

set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# A second pass for antennas that the route left
if {$::env(DIODE_CELL) ne "" && [check_antennas -report_file $reports/antennas_routed.txt]} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
    check_antennas -report_file $reports/antennas_routed.txt
}
check_supplies

save_stage
