# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The buffers that timing-driven placement added are placed again inside
# their regions.
adopt_new_cells
global_placement -incremental -density $::env(PLACE_DENSITY)

save_stage
