# Clock trees, then setup and hold repair against the tree's own arrivals

source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] clock_structure.tcl]
detailed_placement
estimate_parasitics -placement
set regions [lift_regions]
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    set options {}
    if {$::env(CTS_BUFFERS) ne ""} {
        lappend options -buf_list $::env(CTS_BUFFERS)
    }
    if {$::env(CTS_LEAF_BUFFER) ne ""} {
        lappend options -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
    }
    if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
        lappend options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
    }
    clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$options
}
restore_regions $regions
adopt_by_place
adopt_new_cells
detailed_placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Port budgets count from the mean arrival, so the constraints are read again
# with the tree in place.
set ::env(CLOCK_TREE_BUILT) 1
estimate_parasitics -placement
read_constraints

set reports $::env(REPORT_DIR)
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_wns -max -digits 3 > $reports/cts_before_repair.txt
report_tns -max -digits 3 >> $reports/cts_before_repair.txt
report_wns -min -digits 3 >> $reports/cts_before_repair.txt

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
adopt_new_cells
detailed_placement
check_placement -verbose
check_supplies

save_stage

# Timing behind the tree
estimate_parasitics -placement
read_constraints
report_timing_summary cts
