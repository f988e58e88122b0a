# CLOCK TREES
# Leaves take at most eight sinks, since the kit's fanout limit of 8 binds the tree as well. The
# lanes' clock pins are sinks like any register; their own trees sit behind them.
clock_tree_synthesis -buf_list $cts_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter 60 \
    -distance_between_buffers $cts_buffer_distance -balance_levels -apply_ndr none
