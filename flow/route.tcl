source flow/common.tcl
load_stage 5_1_grt
set_dont_use $layout_dont_use

# LAST EDITS
source flow/$block/eco.tcl

# DETAILED ROUTE
# The router can leave a short or two where its last rounds did not open the knot, and extraction refuses a layout
# with a short. The wires of the nets in the report are then taken up and laid again from their global routes, with
# everything else in place.
proc route_details {} {
    set report $::build_dir/reports/5_2_route_drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer
    for {set call 0} {$call < 4 && [file size $report] > 0} {incr call} {
        set channel [open $report]
        set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
        close $channel
        puts "routing again: $names"
        foreach name $names {
            set net [[ord::get_db_block] findNet [string range $name 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer
    }
}
route_details
if {[info exists route_repair]} {
    source $route_repair
}
save_stage 5_route
