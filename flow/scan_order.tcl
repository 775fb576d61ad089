# CLOCK ORDER
# Once the tree stands, the flops of each run of a chain are regrouped by the leaf net that clocks them, so that most
# shift paths start and end on one leaf and see no skew beyond its own wire. A run is a stretch of flops that feed
# each other directly, between ports, lockup latches or slices. Groups keep the order of their mean place in the
# run, flops keep their order within a group, and the last flop stays last, since the chain leaves the run from it.
# The clock must be propagated and timed.
set scan_leaf_window 6
set scan_leaf_tolerance 5.0
proc order_chains_by_clock {} {
    set block [ord::get_db_block]
    set next {}
    set linked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[[$driver getMaster] findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "QN"} {
                dict set next $driver $inst
                dict set linked $inst 1
            }
        }
    }

    set runs 0
    set shared_before 0
    set shared_after 0
    dict for {first unused} $next {
        if {[dict exists $linked $first]} continue
        set run [list $first]
        set inst $first
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend run $inst
        }
        if {[llength $run] < 3} continue
        incr runs
        incr shared_before [shared_leaves $run]

        set last [lindex $run end]
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set groups {}
        set index 0
        foreach inst $run {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
            incr index
        }
        set keyed {}
        dict for {leaf members} $groups {
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
            set arrival [get_property [get_pins -of_objects [get_cells [[lindex $members 0 1] getName]] -filter "name == CLK"] arrival_max_rise]
            lappend keyed [list $mean $arrival $leaf [lmap member $members { lindex $member 1 }]]
        }
        set keyed [lsort -real -index 0 $keyed]

        # From the run's first leaf, each next leaf is the first of the following few that the clock reaches no
        # later than the present one, or failing that the earliest of them, so that a shift path rarely ends on a
        # later clock than it starts from.
        set final_group {}
        set pending {}
        foreach group $keyed {
            if {[lindex $group 2] eq $last_leaf} {
                set final_group $group
            } else {
                lappend pending $group
            }
        }
        set order {}
        set present ""
        while {[llength $pending] > 0} {
            set window [lrange $pending 0 [expr {$::scan_leaf_window - 1}]]
            set chosen -1
            if {$present ne ""} {
                set position 0
                foreach group $window {
                    if {[lindex $group 1] <= $present + $::scan_leaf_tolerance} {
                        set chosen $position
                        break
                    }
                    incr position
                }
                if {$chosen < 0} {
                    set chosen 0
                    set earliest Inf
                    set position 0
                    foreach group $window {
                        if {[lindex $group 1] < $earliest} {
                            set earliest [lindex $group 1]
                            set chosen $position
                        }
                        incr position
                    }
                }
            } else {
                set chosen 0
            }
            set group [lindex $pending $chosen]
            set pending [lreplace $pending $chosen $chosen]
            lappend order {*}[lindex $group 3]
            set present [lindex $group 1]
        }
        lappend order {*}[lindex $final_group 3]
        set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

        set previous [[$first findITerm SI] getNet]
        foreach inst $run {
            [$inst findITerm SI] disconnect
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        incr shared_after [shared_leaves $order]
    }
    puts "scan: $runs runs ordered by clock leaf, shift paths within one leaf $shared_before before and $shared_after after"
}

proc shared_leaves {run} {
    set count 0
    foreach from [lrange $run 0 end-1] to [lrange $run 1 end] {
        if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}
