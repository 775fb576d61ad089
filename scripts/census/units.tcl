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

# HELD CONSTANTS
# A register holds a constant under an enable when, whenever it loads, it loads the same value c and otherwise keeps
# its own: D = f(x, Q) with f(x, Q) either Q or c for every assignment x of the other inputs of its data cone. It is
# a tie cell after its first load. The rule reads the cone of the D pin through logic cells only, at most
# $held_depth cells deep, stopping at registers, clock gates, input ports, memories and slices (free inputs) and at
# tie cells (constants), and evaluates it exhaustively from the cells' Liberty functions as truth tables of at most
# $held_inputs inputs, the register's own state among them: first the cone pruned to the cells that lead to the
# state or to a constant, then the whole cone from one cell deep to the limit. QN is the inverted state and Q the
# state itself. A scan flop is read in function mode (SE = 0), in which it loads D; its SI and SE cones are not
# read. A register counts when D depends on its state and D = c wherever the state is c, for c = 0 or 1 (both for
# one that never loads). Once found, a register stands as its constant in the cones of the others, round after
# round, so that its copies count too: those that hold it under an enable, and those that load it every clock (a
# register behind a clock gate, whose enable is on its clock, is one of these). Nets cut at the depth limit and the
# outputs of pruned cells stand as free inputs, so every register listed does hold its constant once the registers
# that feed it have loaded theirs. The rule misses a register whose feedback or constant lies deeper than the limit,
# one whose cone takes more inputs even pruned (counted as undecided when its own state is in the cone) or whose
# constant shows only through ties between pruned cells in a cone too wide to read whole, and one whose value is
# fixed only by the states that the design reaches: a constant kept by a loop of several registers, a reset value
# kept by an enable that never rises, inputs or encodings that never occur.
set held_depth  6
set held_inputs 20

# Per master, each output pin's Liberty function as an expression on truth tables, or none.
proc cell_functions {master} {
    if {[dict exists $::functions $master]} {
        return [dict get $::functions $master]
    }
    set result {}
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne ""} {
        foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
            set function [get_property $lib_pin function]
            if {[get_property $lib_pin direction] ne "output" || $function eq ""} continue
            if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
                error "$master/[get_name $lib_pin] has a function that the census cannot read: $function"
            }
            regsub -all {[A-Za-z0-9_]+} $function {$v(&)} expression
            dict set result [get_name $lib_pin] [string map {! ~ * & + |} $expression]
        }
    }
    dict set ::functions $master $result
    return $result
}

proc evaluate {expression values all} {
    array set v $values
    set v(0) 0
    set v(1) $all
    return [expr {[expr $expression] & $all}]
}

# Truth table of input k among n: bit i holds bit k of i.
proc input_pattern {n k} {
    if {![dict exists $::patterns $n $k]} {
        set half [expr {1 << $k}]
        set pattern [expr {((1 << $half) - 1) << $half}]
        for {set width [expr {2 * $half}]} {$width < (1 << $n)} {set width [expr {2 * $width}]} {
            set pattern [expr {$pattern | ($pattern << $width)}]
        }
        dict set ::patterns $n $k $pattern
    }
    return [dict get $::patterns $n $k]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        lappend result $iterm
    }
    return $result
}

# The D cone of a register to the given depth, as a dict of nets in the order found: own with the polarity of the
# register's state, const with its value (the output of a register found to hold a constant), free, or a cell's
# output with its function and input nets. The flags say whether the state and any constant lie in the cone.
proc data_cone {data_net own depth} {
    set nodes [dict create]
    set level [list $data_net]
    set has_own 0
    set has_const 0
    for {set step 0} {[llength $level] > 0} {incr step} {
        set next {}
        foreach net $level {
            if {[dict exists $nodes $net]} continue
            if {[dict exists $own $net]} {
                dict set nodes $net [list own [dict get $own $net]]
                set has_own 1
                continue
            }
            # An input port drives its net from outside; an output port's net is read through its driver.
            set iterm [driver_iterm $net]
            if {$iterm eq "NULL"} {
                dict set nodes $net free
                continue
            }
            set inst [$iterm getInst]
            set kind [dict get $::class $inst]
            set pin [[$iterm getMTerm] getName]
            if {$kind eq "reg" && [dict exists $::held_value $inst] && $pin in {Q QN}} {
                dict set nodes $net [list const [expr {$pin eq "Q" ? [dict get $::held_value $inst] : ![dict get $::held_value $inst]}]]
                set has_const 1
                continue
            }
            set functions [cell_functions [[$inst getMaster] getName]]
            if {$kind ni {logic tie} || ![dict exists $functions $pin] || ($kind eq "logic" && $step >= $depth)} {
                dict set nodes $net free
                continue
            }
            if {$kind eq "tie"} {
                set has_const 1
            }
            set inputs {}
            foreach input [signal_inputs $inst] {
                set input_net [$input getNet]
                if {$input_net eq "NULL"} {
                    set input_net "open [$inst getName]/[[$input getMTerm] getName]"
                    dict set nodes $input_net free
                } else {
                    lappend next $input_net
                }
                lappend inputs [[$input getMTerm] getName] $input_net
            }
            dict set nodes $net [list cell [dict get $functions $pin] $inputs]
        }
        set level $next
    }
    return [list $nodes $has_own $has_const]
}

proc net_table {net nodes tables all} {
    upvar $tables table
    if {[dict exists $table $net]} {
        return [dict get $table $net]
    }
    lassign [dict get $nodes $net] kind expression inputs
    set values {}
    foreach {pin input} $inputs {
        lappend values $pin [net_table $input $nodes table $all]
    }
    set value [evaluate $expression $values $all]
    dict set table $net $value
    return $value
}

# The cone with only the cells that lead to the register's state or to a constant: the output of any other cell
# stands as a free input.
proc interesting {net nodes marks} {
    upvar $marks mark
    if {![dict exists $mark $net]} {
        set node [dict get $nodes $net]
        switch [lindex $node 0] {
            own - const { set value 1 }
            cell {
                set value 0
                dict set mark $net 0
                foreach {pin input} [lindex $node 2] {
                    if {[interesting $input $nodes mark]} {
                        set value 1
                    }
                }
            }
            default { set value 0 }
        }
        dict set mark $net $value
    }
    return [dict get $mark $net]
}

proc pruned_cone {data_net nodes} {
    set marks {}
    interesting $data_net $nodes marks
    set kept {}
    set queue [list $data_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $kept $net]} continue
        set node [dict get $nodes $net]
        if {[lindex $node 0] eq "cell" && ![dict get $marks $net]} {
            set node free
        }
        dict set kept $net $node
        if {[lindex $node 0] eq "cell"} {
            foreach {pin input} [lindex $node 2] {
                lappend queue $input
            }
        }
    }
    return $kept
}

# Evaluates a cone: {hold c}, {load c}, kept, many if it takes too many inputs, {} if none of these.
proc decide {data_net nodes} {
    # Input 0 is the register's state, the rest are the free nets.
    set n 1
    dict for {net node} $nodes {
        if {$node eq "free"} {
            incr n
        }
    }
    if {$n > $::held_inputs} {
        return many
    }
    set all [expr {(1 << (1 << $n)) - 1}]
    set state [input_pattern $n 0]
    set table {}
    set k 1
    dict for {net node} $nodes {
        switch [lindex $node 0] {
            free {
                dict set table $net [input_pattern $n $k]
                incr k
            }
            own   { dict set table $net [expr {[lindex $node 1] ? $state : $all & ~$state}] }
            const { dict set table $net [expr {[lindex $node 1] ? $all : 0}] }
        }
    }
    set data [net_table $data_net $nodes table $all]
    if {$data == $all || $data == 0} {
        return [list load [expr {$data == $all}]]
    }
    set when_one [expr {$data & $state}]
    set when_zero [expr {$data & ~$state & $all}]
    if {($when_one >> 1) == $when_zero} {
        # D does not depend on the state.
        return {}
    }
    set holds_one [expr {$when_one == $state}]
    set holds_zero [expr {$when_zero == 0}]
    if {$holds_one && $holds_zero} {
        return kept
    } elseif {$holds_one} {
        return {hold 1}
    } elseif {$holds_zero} {
        return {hold 0}
    }
    return {}
}

# What a register's D does: {hold c} under an enable, {load c} every clock, kept for one that never loads, many if
# its state lies in a cone that took too many inputs even pruned, and {} otherwise. The cone pruned to the cells
# that lead to the state or to a constant is read first; the whole cone, which keeps the ties between the other
# cells, is read after it one cell deeper at a time while it takes few enough inputs.
proc held_constant {reg} {
    set own {}
    set data_net NULL
    foreach iterm [$reg getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        switch [[$iterm getMTerm] getName] {
            D  { set data_net $net }
            Q  { dict set own $net 1 }
            QN { dict set own $net 0 }
        }
    }
    if {$data_net eq "NULL"} {
        return {}
    }
    lassign [data_cone $data_net $own $::held_depth] nodes has_own has_const
    if {!$has_own && !$has_const} {
        return {}
    }
    set first [decide $data_net [pruned_cone $data_net $nodes]]
    if {$first ni {{} many}} {
        return $first
    }
    for {set depth 1} {$depth <= $::held_depth} {incr depth} {
        lassign [data_cone $data_net $own $depth] nodes has_own has_const
        if {!$has_own && !$has_const} continue
        set result [decide $data_net $nodes]
        if {$result eq "many"} break
        if {$result ne {}} {
            return $result
        }
    }
    return [expr {$first eq "many" && $has_own ? "many" : {}}]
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
    # The cells' functions, for the registers that hold a constant.
    foreach lib $synth_libs {
        read_liberty [need_file $lib]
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

    # HELD CONSTANTS
    # Round after round until no register is added. The registers that load a constant from tie cells are listed
    # above and stand as constants here without being listed again.
    set functions {}
    set patterns {}
    set held_value {}
    set never_loads {}
    set held {}
    set held_count 0
    set undecided {}
    set registers [lsearch -all -inline -not -exact [lmap inst $instances {
        expr {[dict get $class $inst] eq "reg" ? $inst : ""}
    }] ""]
    for {set round 1} {1} {incr round} {
        set added 0
        set undecided {}
        foreach inst $registers {
            if {[dict exists $held_value $inst] || [dict exists $never_loads $inst]} continue
            set result [held_constant $inst]
            lassign $result how value
            switch $how {
                many { lappend undecided $inst }
                hold - load {
                    dict set held_value $inst $value
                    incr added
                    if {$inst ni $fixed_registers} {
                        dict lappend held [dict get $unit $inst] [list [string map {\\ {}} [$inst getName]] $how $value $round]
                        incr held_count
                    }
                }
                kept {
                    dict lappend held [dict get $unit $inst] [list [string map {\\ {}} [$inst getName]] kept - $round]
                    dict set never_loads $inst 1
                    incr held_count
                }
            }
        }
        if {$added == 0} break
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
    puts $channel "registers holding a constant: $held_count"
    foreach name [lsort [dict keys $held]] {
        set entries [lsort -dictionary -index 0 [dict get $held $name]]
        puts $channel "  $name [llength $entries]"
        foreach entry $entries {
            lassign $entry register how value round
            regsub {\$_.*$} $register {} signal
            set text [dict get {hold "holds" load "loads every clock" kept "never loads"} $how]
            if {$how ne "kept"} {
                append text " D=$value QN=[expr {!$value}]"
            }
            puts $channel "    $register $text, round $round ($signal)"
        }
    }
    puts $channel "registers whose D cone took more than $held_inputs inputs before the rule could decide: [llength $undecided]"
    set by_unit {}
    foreach inst $undecided {
        dict incr by_unit [dict get $unit $inst]
    }
    foreach name [lsort [dict keys $by_unit]] {
        puts $channel "  $name [dict get $by_unit $name]"
    }
    close $channel
    puts "census: $level $held_count registers holding a constant under an enable, [llength $undecided] undecided"
    puts "census: $level $total cells in [llength $names] groups, [llength $idle] without a path to an output,\
        [llength $fixed_registers] registers loading a constant"
}
