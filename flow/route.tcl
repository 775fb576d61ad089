source flow/common.tcl
load_stage 5_1_grt
set_dont_use $layout_dont_use

# LAST EDITS
source flow/$block/eco.tcl

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer
if {[info exists route_repair]} {
    source $route_repair
}
save_stage 5_route
