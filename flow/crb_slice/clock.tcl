# CLOCK GATES
# Each register file port has its own gate, which goes beside the port's clock pin.
place_clock_gates

# TREE
# One tree for core_clk on RVT buffers, which data repair may not use. The top balances its own registers to the
# mean insertion of this tree, so the tree's skew is bounded (tree_options).
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 {*}$tree_options
repair_clock_nets
set_dont_use $clock_buffers
