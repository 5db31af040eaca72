# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# the port registers must stay near the mean arrival. The roots are the
# region taps that the flow's clock structure made, and pclk's pin.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
