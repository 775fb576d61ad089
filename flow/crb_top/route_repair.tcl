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

for {set round 0} {$round < 4} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/5_route.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/5_route.spef
    }
    if {$round > 0 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] == 0} {
        break
    }
    set near [nets_near_limits $limit_margin]
    if {[llength $near] == 0 || $round == 3} {
        break
    }

    set before {}
    set locked {}
    foreach inst [$db_block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_nets $near $limit_margin
    foreach inst $locked {
        if {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every cell that is new, moved or resized are taken up, so that the router lays them afresh.
    set touched {}
    foreach inst [$db_block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
    detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
