source flow/common.tcl
source flow/scan_order.tcl
source flow/margins.tcl
load_stage 3_place
set_dont_use $layout_dont_use

# CLOCK GATES
# The placer puts each gate beside its enable logic, which can be far from the sinks that it clocks, and the gated
# branch then runs back. Each gate moves to the centre of its sinks, and a memory's gate beside the memory's clock
# pin. A gate whose enable comes from a memory's read data stays beside its enable logic, since that path has no time
# for the wire.
proc place_clock_gates {} {
    set memory_outputs [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "direction == output"]
    set late_enables [get_cells -of_objects [get_pins [get_fanout -from $memory_outputs -endpoints_only -flat] \
        -filter "lib_pin_name == ENA"]]
    puts "clock gates that stay beside their enable logic: [lmap inst $late_enables { get_full_name $inst }]"
    set moved 0
    foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        if {[get_full_name $inst] in [lmap gate $late_enables { get_full_name $gate }]} {
            continue
        }
        set gate [[ord::get_db_block] findInst [get_full_name $inst]]
        set sum_x 0
        set sum_y 0
        set registers 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set box [$iterm getBBox]
                }
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr registers
            }
        }
        if {$registers > 0} {
            $gate setLocation [expr {$sum_x / $registers}] [expr {$sum_y / $registers}]
            incr moved
        }
    }
    puts "clock gates moved to their registers: $moved"
    detailed_placement
}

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
