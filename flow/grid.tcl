# Power grid: rails on the lowest metal, stacked vias to a mesh on the two top layers

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)

# Rails
set rails $::env(RAIL_LAYER)
add_pdn_stripe -grid core -layer $rails -width $::env(RAIL_WIDTH) -followpins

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
    add_pdn_connect -grid core -layers [list $rails $strap_layer]
    add_pdn_connect -grid core -layers [list $strap_layer $horizontal]
} else {
    add_pdn_connect -grid core -layers [list $rails $vertical]
}

pdngen -failed_via_report $::env(REPORT_DIR)/grid_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
