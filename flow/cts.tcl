source flow/common.tcl
source flow/scan_order.tcl
source flow/margins.tcl
load_stage 3_place
set_dont_use $layout_dont_use

# CLOCK TREE
# The register files stay on the tree: the builder balances their clock pins with the flops' (see the run records).
# Options of the tree builder's own come from the hooks file, by level.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    set tree_options [dict get $tree_builder_options $block]
}
source flow/$block/clock.tcl

# TIMING REPAIR
# Hold is repaired once, at global route, after the last setup repair. Repaired here as well, the top took 10,836
# hold cells here and 10,768 more at global route, where setup repair had sized 5,013 cells again.
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
tighten_constraints
estimate_parasitics -placement

# SCAN ORDER
order_chains_by_clock
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew.rpt

# MACRO CLOCK ARRIVALS
set channel [open $build_dir/reports/4_cts.macro_clocks.rpt w]
puts $channel "mean register arrival [format %.1f [mean_clock_arrival core_clk ss]] ps at ss"
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        puts $channel "[get_full_name $pin] [format %.1f [get_property $pin arrival_max_rise]]"
    }
}
close $channel
