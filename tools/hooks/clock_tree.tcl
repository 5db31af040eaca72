# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the port registers must stay near the mean arrival. It builds a tree from
# each root that the flow's clock structure leaves: one clock a root (a region
# tap or a large clock gate), and pclk's pin. CTS_BUFFERS, where a kit sets
# it, limits the tree's cells, and CTS_LEAF_BUFFER fixes the cell that drives
# the registers.
set options {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    lappend options -buf_list $::env(CTS_BUFFERS)
}
if {[info exists ::env(CTS_LEAF_BUFFER)] && $::env(CTS_LEAF_BUFFER) ne ""} {
    lappend options -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
# The port's net and the spine nets belong to the flow's own structure: the
# builder would otherwise buffer the port's few loads again.
if {[info exists ::clock_structure_nets]} {
    set_cts_config -skip_nets $::clock_structure_nets
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$options
