# CLOCK GATES
# Release 1.1 left each gate beside its enable logic, up to 190 um from its registers, and its latest registers were
# all behind such gates. The line gate, whose enable comes from the tag table's read data, stays where it is.
place_clock_gates

# TREE
# One tree on RVT buffers. The slices are sinks with the insertion delay of their timing view, so the top's
# registers are balanced to the slices' own registers, not to their clock pins.
# The memories stay on the tree. Hung on the nearest register leaf after the build, they were clocked 80 to 130 ps
# after the registers' mean, against 45 ps on the tree.
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 {*}$tree_options
repair_clock_nets
set_dont_use $clock_buffers
