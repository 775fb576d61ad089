# Nets with a pin over its slew or capacitance limit, or within a share of the cells' slew limit, at the parasitics
# loaded.
proc nets_near_limits {share} {
    set near {}
    set threshold [expr {(1.0 - $share) * [sta::max_slew_check_limit]}]
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        set net [get_nets -quiet -of_objects $pin]
        if {$slew ne "" && $slew > $threshold && $net ne ""} {
            dict set near [get_full_name $net] 1
        }
    }
    with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    foreach line [split $violators "\n"] {
        if {[string match "*(VIOLATED)" $line]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
            if {$net ne ""} {
                dict set near [get_full_name $net] 1
            }
        }
    }
    puts "[dict size $near] nets near their limits"
    return [dict keys $near]
}

# A repair of every net also buffers some 7,000 nets over the slices that meet their limits, and loses 100 ps of
# setup, so the other nets are held.
proc repair_nets {names share} {
    set chosen {}
    foreach name $names {
        dict set chosen $name 1
    }
    set held {}
    foreach net [get_nets *] {
        if {![dict exists $chosen [get_full_name $net]] && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
            lappend held $net
        }
    }
    set_dont_touch $held
    set margin [expr {round(100 * $share)}]
    repair_design -slew_margin $margin -cap_margin $margin
    unset_dont_touch $held
}
