# ELECTRICAL REPAIR ON THE ROUTES
# Long nets that the router lays round the slices read up to 1.9 times their global-route slew once extracted. The
# nets that are still near a limit are repaired on the extracted wires and routed again. Only new and resized cells
# move, since the router takes detours on the nets of moved neighbours, and a round is repeated for those.
source flow/$block/limits.tcl
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set db_block [ord::get_db_block]

proc extract_routes {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/5_route.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/5_route.spef
    }
}

# Every placed cell is locked, with its place, master and nets noted, before an edit.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

proc begin_edit {} {
    set ::before {}
    set ::locked {}
    foreach inst [$::db_block getInsts] {
        dict set ::before [$inst getName] [cell_state $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    global_route -start_incremental
}

# Resized cells are freed to be legalized with the new ones. The wires of every cell that is new, moved, resized or
# wired to other nets are taken up, so that the router lays them afresh. Setup repair can hang a register on another
# clock net without moving it.
proc end_edit {} {
    foreach inst $::locked {
        if {[lindex [dict get $::before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set touched {}
    foreach inst [$::db_block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name] || [dict get $::before $name] ne [cell_state $inst]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    puts "[dict size $touched] nets routed again"
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/reports/5_2_route_drc.rpt -bottom_routing_layer $::min_layer \
        -top_routing_layer $::max_layer
}

for {set round 0} {$round < 4} {incr round} {
    extract_routes
    if {$round > 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
        break
    }
    set near [nets_near_limits $limit_margin]
    if {[llength $near] == 0 || $round == 3} {
        break
    }
    begin_edit
    repair_nets $near $limit_margin
    end_edit
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TIMING ON THE ROUTES
# Port budgets count from the register nearest the mean clock arrival. The routed tree can move that register, and
# with it every port's slack, away from what the global route stage repaired to, so the constraints are read again
# on the extracted wires and setup and hold repaired once more. The hold margin here covers only the gap between
# this extraction and sign-off's, which read 3.9 ps apart at FF in release 1.0.
set route_hold_margin 5
set hold_repair_options {}
set route_setup_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
extract_routes
load_constraints
set_propagated_clock [all_clocks]
begin_edit
repair_timing -setup -setup_margin 0 {*}$route_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells
end_edit
extract_routes
report_check_types -max_slew -max_capacitance -max_fanout -violators
