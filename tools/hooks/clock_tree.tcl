# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the port registers must stay near the mean arrival. It builds a tree from
# each root that the flow's clock structure leaves: one clock a region tap,
# and pclk's pin. CTS_BUFFERS, where a kit sets it, limits the tree's cells.
set buffers {}
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    set buffers [list -buf_list $::env(CTS_BUFFERS)]
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$buffers
