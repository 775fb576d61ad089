# ELECTRICAL REPAIR
# Setup repair strings buffers over long routes, and the scan_en tree was last repaired on placement estimates before
# the clock tree. Both are repaired here on the final global routes, since a full route after the repair moves too
# many nets near their limits. Sign-off checks the slew of the scan_en nets in every mode, so they are judged with
# scan_en free.
source flow/$block/limits.tcl
unset_case_analysis [get_ports scan_en]

# The incremental route takes detours round the new buffers on a few other nets, so the repair is repeated until no
# limit is broken.
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -global_routing
    if {$round > 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
        break
    }
    set near [nets_near_limits $limit_margin]
    if {[llength $near] == 0} {
        break
    }
    global_route -start_incremental
    repair_nets $near $limit_margin
    detailed_placement
    global_route -end_incremental
}
check_placement -verbose

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
