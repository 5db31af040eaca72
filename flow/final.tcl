# Final database and the views that others build on

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set out $::env(FINAL_DIR)/$::env(TOP)
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $::env(FILL_CELLS) $out.v
# With metal fill in the GDS, the abstract covers each layer that holds
# shapes, so that no wire of the chip is drawn across the fill.
if {[info exists ::env(METAL_FILL)] && $::env(METAL_FILL) ne ""} {
    write_abstract_lef -bloat_occupied_layers $out.lef
} else {
    write_abstract_lef $out.lef
}
write_scan_chains $::env(FINAL_DIR)/scan_chains.tsv

read_extracted $out.spef
read_constraints
write_sdc $out.sdc
report_timing_summary final
report_clock_skew -digits 3 > $::env(REPORT_DIR)/final_skew.txt
