# Synthesis with gatesyn, driven by the variables of mk/flow.mk

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries and wires
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# Registers keep their RTL names and values, so that the equivalence and
# sign-off checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules of some size keep their cells under their instance path, which the
# floorplan uses for its regions. Logic is still optimised across them.
set_keep_hierarchy -all -across -min_size 200

set parameters {}
if {[info exists ::env(HB2_TAPS)] && $::env(HB2_TAPS) ne ""} {
    set parameters [list -parameter HB2_TAPS=$::env(HB2_TAPS)]
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
write_netlist -flat -paths $out/$::env(TOP).v
