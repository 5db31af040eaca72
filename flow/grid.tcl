# Power grid: followpin rails, stacked vias to a mesh on the two top layers

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# Rails
# On ASAP7 the rails run on M1 and M2 together, as in the kit's own grid, so
# that every V1 of the grid has its M2 end cap.
foreach layer $::env(RAIL_LAYERS) {
    add_pdn_stripe -grid core -layer $layer -width $::env(RAIL_WIDTH) -followpins
}
if {[llength $::env(RAIL_LAYERS)] > 1} {
    add_pdn_connect -grid core -layers $::env(RAIL_LAYERS)
}
set rails [lindex $::env(RAIL_LAYERS) end]

# Mesh
set width $::env(MESH_WIDTH)
set horizontal $::env(MESH_LAYER_HORIZONTAL)
set vertical $::env(MESH_LAYER_VERTICAL)
set pitch $::env(MESH_PITCH_HORIZONTAL)
add_pdn_stripe -grid core -layer $horizontal -width $width -pitch $pitch -offset [expr {$pitch / 4}]
set pitch $::env(MESH_PITCH_VERTICAL)
add_pdn_stripe -grid core -layer $vertical -width $width -pitch $pitch -offset [expr {$pitch / 4}]
if {$::env(MESH_CUT_PITCH) ne ""} {
    add_pdn_connect -grid core -layers [list $horizontal $vertical] -cut_pitch $::env(MESH_CUT_PITCH)
} else {
    add_pdn_connect -grid core -layers [list $horizontal $vertical]
}

# Rails to mesh
# On ASAP7 the horizontal mesh layer lies under the vertical one, and a stack
# from a rail can't pass an M8 strap of the other net above it. We stack the
# rails to narrow vertical straps on M7 instead, which then meet M8.
set strap_layer $::env(RAIL_STRAP_LAYER)
if {$strap_layer ne ""} {
    set pitch $::env(RAIL_STRAP_PITCH)
    add_pdn_stripe -grid core -layer $strap_layer -width $::env(RAIL_STRAP_WIDTH) -pitch $pitch -offset [expr {$pitch / 8}]
    # pdngen's own V6 arrays stand 34 nm apart, and the deck wants 45.
    add_pdn_connect -grid core -layers [list $rails $strap_layer] -cut_pitch $::env(RAIL_STRAP_CUT_PITCH)
    add_pdn_connect -grid core -layers [list $strap_layer $horizontal]
} else {
    add_pdn_connect -grid core -layers [list $rails $vertical]
}

pdngen -failed_via_report $::env(REPORT_DIR)/grid_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
