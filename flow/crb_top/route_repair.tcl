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
    route_details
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

# A hold cell from an earlier stage can stand on a path that now misses setup while every path through it holds far
# more than its own delay: rel_ready kept one at its port with 58 ps of hold at FF after global route, and missed
# setup by 4.5 ps in release 1.1's trials. Such cells are taken out. The delay counted is the cell's latest,
# at SS, and each cell is weighed on the timing as it stands, one at a time.
proc remove_spare_hold_cells {margin} {
    set spare {}
    foreach inst [get_cells hold*] {
        set in  [get_pins -of_objects $inst -filter "direction == input"]
        set out [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $in] != 1 || [llength $out] != 1} {
            continue
        }
        set setup [get_property $out slack_max]
        if {![string is double -strict $setup] || $setup >= 0} {
            continue
        }
        set delay [expr {max([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise],
                             [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall])}]
        set hold [get_property $out slack_min]
        if {[string is double -strict $hold] && $hold - $delay >= $margin} {
            lappend spare [get_full_name $inst]
        }
    }
    puts "[llength $spare] hold cells on setup misses with spare hold: $spare"
    foreach name $spare {
        take_out_buffer $name
    }
    return [llength $spare]
}

# The buffer's loads move to its input net, and the cell and its output net go. remove_buffers keeps a buffer whose
# input is a port's net, as rel_ready's is.
proc take_out_buffer {name} {
    set inst [$::db_block findInst $name]
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set in_net $net
        } elseif {[$iterm isOutputSignal]} {
            set out_net $net
        }
    }
    if {$in_net eq "" || $out_net eq "" || [llength [$out_net getBTerms]] > 0} {
        error "take_out_buffer: $name is not a buffer between two nets of the block"
    }
    # A load that repair marked as not to be touched is freed for the move of its pin and marked again.
    foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $in_net
            $load setDoNotTouch $kept
        }
    }
    $inst setDoNotTouch 0
    set ::locked [lsearch -all -inline -not -exact $::locked $inst]
    odb::dbInst_destroy $inst
    if {[$out_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$out_net getWire]
    }
    odb::dbNet_destroy $out_net
    if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
    }
}

extract_routes
load_constraints
set_propagated_clock [all_clocks]
begin_edit
repair_timing -setup -setup_margin 0 {*}$route_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent \
    {*}$hold_repair_options
if {[remove_spare_hold_cells $route_hold_margin] > 0} {
    repair_timing -setup -setup_margin 0 {*}$route_setup_options
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent \
        {*}$hold_repair_options
}
set_dont_use $hold_cells
end_edit
extract_routes
report_check_types -max_slew -max_capacitance -max_fanout -violators
