source scripts/census/common.tcl

# UNIT PREFIXES
# Instance path prefix, then the unit. A register outside every prefix belongs to the level itself. The slice's
# memories sit in wrappers of their own, so the logic before them goes by the registers that feed it.
set unit_prefixes {
    crb_top {
        u_cfg                   crb_cfg
        u_read_path.u_splitter  crb_splitter
        u_read_path.u_tag_pool  crb_tag_pool
        u_read_path.u_tag_table crb_tag_table
        u_read_path.u_cpl_steer crb_cpl_steer
        u_merge                 crb_merge
        u_ring_writer           crb_ring_writer
        u_reset                 crb_reset_pipe
    }
    crb_slice {
        u_write      slc_write
        u_bitmap_mem memory
        u_state_mem  memory
        u_bitmap     slc_bitmap
        u_desc       slc_desc
        u_release    slc_release
        gen_reorder  memory
    }
}
set endpoints {^(port|slice|memory)$}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    foreach {prefix unit} $::prefixes {
        set length [string length $prefix]
        if {[string equal -length $length $prefix $name] && [string index $name $length] in {. [}} {
            return $unit
        }
    }
    if {[string first . $name] >= 0} {
        error "$name lies under no known unit"
    }
    return $::level
}

# reg: flops and latches, gate: clock gates, macro: memories and slices, tie, logic: the rest.
proc cell_class {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] ne "CORE" && ![string match CORE_TIE* [$master getType]]} {
        error "[$master getName] is neither a core cell nor a block"
    }
    switch -glob [$master getName] {
        DFF* - SDF* - DHL* - DLL* { return reg }
        ICG*                      { return gate }
        TIE*                      { return tie }
        default                   { return logic }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# FAN-OUT AND FAN-IN
# The units whose registers, clock gates or memories a cell's output reaches through logic, or those whose
# registers feed its inputs. Ports, slice pins and the slice's memories stand as "port", "slice" and "memory".
interp recursionlimit {} 20000

proc reached {inst} {
    if {[dict exists $::reached $inst]} {
        return [dict get $::reached $inst]
    }
    dict set ::reached $inst {}
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            lappend units port
        }
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set other [$sink getInst]
            if {[dict get $::class $other] in {logic tie}} {
                lappend units {*}[reached $other]
            } else {
                lappend units [dict get $::unit $other]
            }
        }
    }
    set units [lsort -unique $units]
    dict set ::reached $inst $units
    return $units
}

proc feeding {inst} {
    if {[dict exists $::feeding $inst]} {
        return [dict get $::feeding $inst]
    }
    dict set ::feeding $inst {}
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            lappend units port
        }
        set source [driver_of $net]
        if {$source eq "NULL"} continue
        if {[dict get $::class $source] in {logic tie}} {
            lappend units {*}[feeding $source]
        } else {
            lappend units [dict get $::unit $source]
        }
    }
    set units [lsort -unique $units]
    dict set ::feeding $inst $units
    return $units
}

run_census {
    set level [need_env CENSUS_LEVEL]
    set netlist [need_file [need_env CENSUS_NETLIST]]
    set out_dir [need_env CENSUS_DIR]
    if {![dict exists $unit_prefixes $level]} {
        error "no units are known for $level"
    }
    set prefixes [dict get $unit_prefixes $level]

    # NETLIST
    source [need_file flow/$level/setup.tcl]
    read_lef [need_file $tech_lef]
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef [need_file $lef]
    }
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $design} {
        error "$netlist holds no $design"
    }

    # CLASSES
    set class {}
    set unit {}
    set instances [$block getInsts]
    foreach inst $instances {
        set kind [cell_class [$inst getMaster]]
        dict set class $inst $kind
        if {[[$inst getMaster] getName] eq "crb_slice"} {
            dict set unit $inst slice
        } elseif {$kind in {reg gate macro}} {
            dict set unit $inst [unit_of [$inst getName]]
        }
    }

    # OWNERS
    # A logic cell that reaches one unit belongs to it, one that reaches several is shared, and one that reaches only
    # ports, slice pins or the slice's memories goes by the registers that feed it.
    set reached {}
    set feeding {}
    set owner {}
    set shared {}
    foreach inst $instances {
        switch [dict get $class $inst] {
            macro continue
            reg - gate {
                dict set owner $inst [dict get $unit $inst]
                continue
            }
        }
        set units [lsearch -all -inline -not -regexp [reached $inst] $endpoints]
        if {[llength $units] == 0} {
            set units [lsearch -all -inline -not -regexp [feeding $inst] $endpoints]
        }
        switch [llength $units] {
            0 { dict set owner $inst "ports only" }
            1 { dict set owner $inst [lindex $units 0] }
            default {
                dict set owner $inst shared
                dict incr shared [join $units +]
            }
        }
    }

    # INVERTERS
    # An inverter whose input comes straight from a register restores the polarity that the flop's QN output loses.
    set inverters {}
    foreach inst $instances {
        if {[dict get $class $inst] ne "logic" || ![string match INV* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set source [driver_of $net]
            if {$source ne "NULL" && [dict get $class $source] eq "reg"} {
                dict set inverters $inst 1
            }
        }
    }

    # LIVE CELLS
    # A cell serves a function if some path of logic and registers leads from it to an output port, a memory or a
    # slice.
    set live {}
    set queue {}
    foreach inst $instances {
        if {[dict get $class $inst] eq "macro"} {
            dict set live $inst 1
            lappend queue $inst
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" || $net eq "NULL"} continue
        set inst [driver_of $net]
        if {$inst ne "NULL" && ![dict exists $live $inst]} {
            dict set live $inst 1
            lappend queue $inst
        }
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] || $net eq "NULL"} continue
                set source [driver_of $net]
                if {$source ne "NULL" && ![dict exists $live $source]} {
                    dict set live $source 1
                    lappend next $source
                }
            }
        }
        set queue $next
    }
    set idle {}
    foreach inst $instances {
        if {![dict exists $live $inst]} {
            lappend idle $inst
        }
    }

    # CONSTANTS
    # A logic cell whose inputs all come from tie cells or from other such cells drives a constant, and so does a
    # register whose data input is such a net, from its first clock on.
    set constant {}
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $instances {
            if {[dict exists $constant $inst] || [dict get $class $inst] ni {logic tie}} continue
            set fixed 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || ![dict exists $constant [driver_of $net]]} {
                    set fixed 0
                    break
                }
            }
            if {$fixed} {
                dict set constant $inst 1
                set changed 1
            }
        }
    }
    set fixed_logic {}
    set fixed_registers {}
    foreach inst [dict keys $constant] {
        if {[dict get $class $inst] eq "logic"} {
            lappend fixed_logic $inst
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                set other [$sink getInst]
                if {[dict get $class $other] eq "reg" && [[$sink getMTerm] getName] eq "D"} {
                    lappend fixed_registers $other
                }
            }
        }
    }

    # TABLE
    set rows {}
    set groups {}
    foreach inst $instances {
        if {![dict exists $owner $inst]} continue
        set name [dict get $owner $inst]
        dict incr rows "$name cells"
        if {[dict get $class $inst] eq "reg"} {
            dict incr rows "$name registers"
            regsub -all {\\?\[[0-9]+\\?\]} [string map {\\ {}} [$inst getName]] {} stem
            dict incr groups "$name [regsub {\$_.*$} $stem {}]"
        }
        if {[dict exists $inverters $inst]} {
            dict incr rows "$name inverters"
        }
    }
    set names [lsort -unique [lmap inst [dict keys $owner] { dict get $owner $inst }]]
    set total [llength [dict keys $owner]]
    file mkdir $out_dir
    set channel [open $out_dir/units_$level.txt w]
    puts $channel "$level, synthesized cells by unit, from $netlist"
    puts $channel [format "%-18s %8s %9s %10s %7s" unit cells registers inverters share]
    set sums {cells 0 registers 0 inverters 0}
    foreach name $names {
        set values {}
        foreach column {cells registers inverters} {
            set value [expr {[dict exists $rows "$name $column"] ? [dict get $rows "$name $column"] : 0}]
            lappend values $value
            dict incr sums $column $value
        }
        lassign $values cells registers inverters
        puts $channel [format "%-18s %8d %9d %10d %6.1f%%" $name $cells $registers $inverters \
            [expr {100.0 * $cells / $total}]]
    }
    puts $channel [format "%-18s %8d %9d %10d %6.1f%%" total {*}[dict values $sums] 100.0]

    # DETAIL
    puts $channel ""
    puts $channel "registers by unit and name"
    foreach {group count} [lsort -stride 2 -index 0 $groups] {
        puts $channel [format "%8d %s" $count $group]
    }
    puts $channel ""
    puts $channel "shared logic cells by the units that they reach"
    foreach {units count} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
        puts $channel [format "%8d %s" $count $units]
    }
    puts $channel ""
    puts $channel "logic cells between ports, slice pins and memories only"
    foreach inst $instances {
        if {[dict exists $owner $inst] && [dict get $owner $inst] eq "ports only"} {
            puts $channel "  [$inst getName] [[$inst getMaster] getName] from [join [feeding $inst] +] to [join [reached $inst] +]"
        }
    }
    puts $channel ""
    puts $channel "cells from which no path leads to an output port, a memory or a slice: [llength $idle]"
    foreach inst $idle {
        puts $channel "  [$inst getName] [[$inst getMaster] getName]"
    }
    puts $channel ""
    puts $channel "logic cells that drive a constant: [llength $fixed_logic]"
    foreach inst $fixed_logic {
        puts $channel "  [$inst getName] [[$inst getMaster] getName] to [join [reached $inst] +]"
    }
    puts $channel "registers that load a constant: [llength $fixed_registers]"
    foreach name [lsort -dictionary [lmap inst $fixed_registers { $inst getName }]] {
        puts $channel "  $name"
    }
    close $channel
    puts "census: $level $total cells in [llength $names] groups, [llength $idle] without a path to an output,\
        [llength $fixed_registers] registers loading a constant"
}
