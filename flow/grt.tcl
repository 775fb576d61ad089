source flow/common.tcl
source flow/margins.tcl
load_stage 4_cts
set_dont_use $layout_dont_use
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
tighten_constraints

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt

# TIMING REPAIR
set grt_setup_options {}
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin {*}$grt_setup_options

# HOLD REPAIR
# The delay cells serve hold repair alone. Left to setup and slew repair, they were taken as small buffers on side
# branches, 5,500 of them at the top.
write_db $build_dir/5_1_grt_before_hold.odb
# Hold repair keeps the setup margin: at the top, delay cells put at shared register inputs had taken rel_ready's
# paths to the merge's output stage 5 ps past setup once routed.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# FINAL GLOBAL ROUTE
# A full route after repair: the incremental one left a few gcells over the reserve at this size, and takes as long.
# Its log holds the final congestion table.
global_route -verbose
if {[info exists grt_repair]} {
    source $grt_repair
}

save_stage 5_1_grt
estimate_parasitics -global_routing
report_stage 5_1_grt
