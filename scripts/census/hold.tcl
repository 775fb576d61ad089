source scripts/census/common.tcl
source flow/common.tcl

# HOLD CENSUS
# Reads a level's database from before its first hold repair and the routed database. Each endpoint that the flow
# would repair gets a class, its hold slack at FF and SS with no margin, and the clock skew of its worst pair. Each
# delay cell of the routed database is traced forward to the endpoints that it delays.

set unit_prefixes {
    crb_top {
        u_cfg u_read_path.u_splitter u_read_path.u_tag_pool u_read_path.u_tag_table u_read_path.u_cpl_steer u_merge
        u_ring_writer u_reset
    }
    crb_slice {
        u_write u_bitmap_mem u_state_mem u_bitmap u_desc u_release gen_reorder
    }
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach prefix $::prefixes {
        set length [string length $prefix]
        if {[string equal -length $length $prefix $name] && [string index $name $length] in {. [}} {
            return $prefix
        }
    }
    return $::block_name
}

# Port groups go by the name up to the first underscore (cpl, rq, rel and so on).
proc port_group {name} {
    return [lindex [split $name _] 0]
}

proc endpoint_class {path_end} {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    if {[get_property $end_pin is_port]} {
        return "output port [port_group $end_name]"
    }
    set end_cell [get_cells -of_objects $end_pin]
    set end_master [get_property $end_cell ref_name]
    set end_port [get_property $end_pin lib_pin_name]
    if {[string match fakeram* $end_master] || [string match fakeregfile* $end_master]} {
        return "memory input"
    }
    if {$end_master eq "crb_slice"} {
        return "slice input pin"
    }
    if {[get_property $start_pin is_port]} {
        if {$start_name eq "scan_en"} {
            return "lockup latches and scan paths"
        }
        return "input port [port_group $start_name]"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate enable"
    }
    if {[string match DLL* $end_master] || $end_port in {SI SE}} {
        return "lockup latches and scan paths"
    }
    set start_cell [get_cells -of_objects $start_pin]
    set start_master [get_property $start_cell ref_name]
    if {[string match fakeram* $start_master] || [string match fakeregfile* $start_master]} {
        return "memory output to register"
    }
    if {$start_master eq "crb_slice"} {
        return "slice output pin to register"
    }
    if {[unit_of [get_full_name $start_cell]] eq [unit_of [get_full_name $end_cell]]} {
        return "register to register in a unit"
    }
    return "register to register across units"
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return ""
    }
    return [lindex $values [expr {$count / 2}]]
}

proc format_ps {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.1f $value]
}

# DELAY CELLS
# Every cell of hold repair, and every delay cell (HB) that another step placed or that repair sized to one.
proc is_delay_cell {inst} {
    return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}]
}

proc before_pass {before margin out_dir} {
    # BEFORE HOLD REPAIR
    # A build whose clock tree stage repaired hold (release 1.0) saved no database from before it: its hold cells
    # are taken out of the tree stage's database again, all but those that feed port buffers kept from repair.
    read_db $before
    if {[need_env CENSUS_STRIP] eq "1"} {
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match hold* [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
        if {[llength $names] == 0} {
            error "$before holds no hold cells to take out"
        }
        remove_buffers {*}$names
        set left 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match hold* [$inst getName]]} {
                incr left
            }
        }
        puts "census: took out [expr {[llength $names] - $left}] of [llength $names] hold cells"
    }
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    # The flow repairs hold on the global routes, which the database keeps (a new global route gives other routes).
    # A database from before that (the release build of 1c4c3ba, whose clock tree stage repaired hold too) is timed
    # on placement estimates.
    if {[need_env CENSUS_PARASITICS] eq "global_routing"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    set found {}
    foreach corner {ff ss} {
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $margin]
        foreach path_end $paths {
            set end_name [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {![dict exists $found $end_name]} {
                dict set found $end_name [dict create class [endpoint_class $path_end] ff "" ss "" skew ""]
            }
            dict set found $end_name $corner $slack
            # Skew between two registers only: a port's budget counts from the mean clock arrival.
            set start_pin [get_property $path_end startpoint]
            set port_path [expr {[get_property $start_pin is_port] || [get_property [get_property $path_end endpoint] is_port]}]
            if {!$port_path && ($corner eq "ff" || [dict get $found $end_name skew] eq "")} {
                dict set found $end_name skew [expr {1e12 * [$path_end clk_skew]}]
            }
        }
    }
    if {[dict size $found] == 0} {
        error "no endpoint lies under $margin ps of hold slack in $before"
    }
    puts "census: [dict size $found] endpoints under $margin ps"
    set channel [open $out_dir/hold_${::block_name}_endpoints.txt w]
    dict for {name entry} $found {
        puts $channel [list $name [dict get $entry class] [dict get $entry ff] [dict get $entry ss] [dict get $entry skew]]
    }
    close $channel
}

proc routed_pass {before routed margin out_dir} {
    set found {}
    set channel [open [need_file $out_dir/hold_${::block_name}_endpoints.txt]]
    while {[gets $channel line] >= 0} {
        lassign $line name class ff ss skew
        dict set found $name [dict create class $class ff $ff ss $ss skew $skew]
    }
    close $channel
    if {[dict size $found] == 0} {
        error "the endpoint list of the first pass is empty"
    }

    # ROUTED DATABASE
    # A delay cell counts for the class of the first listed endpoint that it reaches. One that reaches none was placed
    # for an end that met the margin before repair and missed it during repair; it takes that end's class.
    read_db $routed
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set cells_by_class {}
    set cells_by_step {}
    set late_ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_delay_cell $inst]} continue
        regsub {[0-9]+$} [string map {\\ {}} [$inst getName]] {} step
        dict incr cells_by_step $step
        set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
        set ends [get_fanout -from $output -endpoints_only]
        # Buffers of the scan_en tree reach no timed end in mode func, where scan_en is held by case analysis.
        if {[llength $ends] == 0} {
            dict incr cells_by_class "no timed endpoint (scan_en tree)|$step"
            continue
        }
        set class ""
        foreach end_pin $ends {
            set name [get_full_name $end_pin]
            if {[dict exists $found $name]} {
                set class [dict get $found $name class]
                break
            }
        }
        if {$class eq ""} {
            set end_pin [lindex $ends 0]
            set name [get_full_name $end_pin]
            if {![dict exists $late_ends $name]} {
                set paths [find_timing_paths -path_delay min -corner ff -to $end_pin]
                if {[llength $paths] == 0} {
                    dict set late_ends $name "unconstrained end"
                } else {
                    dict set late_ends $name "[endpoint_class [lindex $paths 0]] (met the margin before repair)"
                }
            }
            set class [dict get $late_ends $name]
        }
        dict incr cells_by_class "$class|$step"
    }
    set classes {}
    dict for {name entry} $found {
        dict lappend classes [dict get $entry class] $name
    }
    dict for {key count} $cells_by_class {
        set class [lindex [split $key |] 0]
        if {![dict exists $classes $class]} {
            dict set classes $class {}
        }
    }

    # TABLES
    set channel [open $out_dir/hold_$::block_name.txt w]
    puts $channel "$::block_name, endpoints under $margin ps of hold slack before hold repair, from $before"
    puts $channel "delay cells from $routed"
    puts $channel [format "%-58s %9s %9s %9s %9s %9s %9s %9s %9s" class endpoints ff_worst ff_median ss_worst \
        ss_median skew_ps delay_hold delay_other]
    set total_hold 0
    set total_other 0
    foreach class [lsort [dict keys $classes]] {
        set names {}
        if {[dict exists $classes $class]} {
            set names [dict get $classes $class]
        }
        set ff {}
        set ss {}
        set worst_skew ""
        set worst_slack ""
        foreach name $names {
            set entry [dict get $found $name]
            if {[dict get $entry ff] ne ""} {
                lappend ff [dict get $entry ff]
                if {$worst_slack eq "" || [dict get $entry ff] < $worst_slack} {
                    set worst_slack [dict get $entry ff]
                    set worst_skew [dict get $entry skew]
                }
            }
            if {[dict get $entry ss] ne ""} {
                lappend ss [dict get $entry ss]
            }
        }
        set hold 0
        set other 0
        dict for {key count} $cells_by_class {
            lassign [split $key |] cell_class step
            if {$cell_class ne $class} continue
            if {$step eq "hold"} {
                incr hold $count
            } else {
                incr other $count
            }
        }
        incr total_hold $hold
        incr total_other $other
        set worst_ff [expr {[llength $ff] ? [tcl::mathfunc::min {*}$ff] : ""}]
        set worst_ss [expr {[llength $ss] ? [tcl::mathfunc::min {*}$ss] : ""}]
        puts $channel [format "%-58s %9d %9s %9s %9s %9s %9s %9d %9d" $class [llength $names] [format_ps $worst_ff] \
            [format_ps [median $ff]] [format_ps $worst_ss] [format_ps [median $ss]] [format_ps $worst_skew] $hold $other]
    }
    puts $channel [format "%-58s %9d %49s %9d %9d" total [dict size $found] "" $total_hold $total_other]
    puts $channel ""
    puts $channel "delay cells by the step that placed them"
    dict for {step count} $cells_by_step {
        puts $channel [format "%8d %s" $count $step]
    }
    close $channel
    puts "census: $::block_name [dict size $found] endpoints, $total_hold hold delay cells, $total_other other delay cells"
}

run_census {
    set out_dir [need_env CENSUS_DIR]
    set before [need_file [need_env CENSUS_BEFORE]]
    set margin [need_env CENSUS_MARGIN]
    set ::block_name $block
    set ::prefixes [dict get $unit_prefixes $block]
    file mkdir $out_dir
    switch [need_env CENSUS_PASS] {
        before { before_pass $before $margin $out_dir }
        routed { routed_pass $before [need_file [need_env CENSUS_ROUTED]] $margin $out_dir }
        default { error "unknown pass $::env(CENSUS_PASS)" }
    }
}
