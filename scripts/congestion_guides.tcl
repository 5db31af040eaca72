# Global routes of a placed stage, as routing guides for the congestion map
#   GUIDES_OUT  guide file

source [file join [file dirname [info script]] .. flow load.tcl]
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -guide_file $::env(GUIDES_OUT)
