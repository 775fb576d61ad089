set levels  $::env(FLAT_LEVELS)
set top     [lindex $levels 0]
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# LIBRARIES
# One corner a session. A block's own timing view is left out, since its netlist stands in for it.
set libs {}
set memory_cells {}
foreach level $levels {
    source flow/$level/setup.tcl
    foreach lib [concat [corner_libs [string toupper $corner] $layout_vts] $macro_libs] {
        if {$lib ni $libs} {
            lappend libs $lib
        }
    }
    lappend memory_cells {*}$macro_names
}
foreach block [lrange $levels 1 end] {
    set libs [lsearch -all -inline -not -glob $libs */${block}_*.lib]
}
foreach lib $libs {
    read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $top

# CONSTRAINTS AND PARASITICS
# The constraints pick the register at the mean clock arrival, so the parasitics are read before them, and again
# after them because a load set later is timed wrongly until the SPEF is read again.
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
        read_spef -path $instance $spef
    }
}
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# MEMORY DERATES
# Every memory has a typical view only. The top's constraints derate its own memories, and those inside the blocks
# get the same 10% here.
# An empty list would derate every cell, so each memory must be found.
set memory_cells [lsort -unique $memory_cells]
set memories [get_lib_cells -quiet [lmap name $memory_cells { string cat */ $name }]]
if {[llength $memories] != [llength $memory_cells] || [llength $memories] == 0} {
    error "flat: found [llength $memories] of the memories $memory_cells in the libraries"
}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# ANNOTATION
# Constant drivers, such as tie cells, and drivers without a load need no parasitics. Any other driver without
# them, in full or in part, fails the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts {}
set listed {unannotated 0 partially 0}
set loaded 0
set exempt 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        set section [lindex $kind 0]
        dict set counts $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq ""} {
        error "flat: unparsed line in the parasitic annotation report: $line"
    }
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports $name]
    }
    with_output_to_variable value { report_constant $pin }
    if {[lindex $value 1] in {0 1}} {
        incr exempt
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set out_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $out_ports] == 0} {
        incr exempt
        continue
    }
    incr loaded
    if {$loaded <= 5} {
        puts "flat unannotated $name"
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [dict get $listed unannotated] ||
    [dict get $counts partially] != [dict get $listed partially]} {
    error "flat: the parasitic annotation report did not parse"
}
puts "flat annotation unannotated_loaded $loaded exempt $exempt"

# SETUP AND HOLD
set setup_ws  [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_ws   [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "flat timing mode %s corner %s setup_ws_ps %.2f setup_tns_ps %.2f hold_ws_ps %.2f hold_tns_ps %.2f" \
    $mode $corner $setup_ws $setup_tns $hold_ws $hold_tns]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/${mode}_${corner}.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${mode}_${corner}.hold.rpt

# CLOCK ARRIVALS
# Late rising arrival at every register and memory clock pin, by level: the top, and each block instance.
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        incr unclocked
        if {$unclocked <= 5} {
            puts "flat unclocked [get_full_name $pin]"
        }
        continue
    }
    set name [get_full_name $pin]
    set level $top
    if {[regexp {^([^/]+)/.+/} $name -> instance] && [dict exists $::env(FLAT_BLOCK_SPEFS) $instance]} {
        set level $instance
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $memory_cells ? "memory" : "register"}]
    dict lappend arrivals $level $arrival
    dict lappend arrivals all $arrival
    dict lappend arrivals $kind $arrival
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "pins %d min_ps %.2f max_ps %.2f mean_ps %.2f skew_ps %.2f" \
        [llength $values] $low $high $mean [expr {$high - $low}]]
}
puts "flat skew mode $mode corner $corner unclocked $unclocked"
dict for {group values} $arrivals {
    puts "flat arrivals $group [spread $values]"
}

# BLOCK INSERTION
# Arrival at each block's clock pin, and the spread of its own registers behind that pin.
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    set clock_pin [get_pins $instance/$::env(FLAT_CLOCK_PIN)]
    set at_pin [get_property $clock_pin arrival_max_rise]
    set inside [lmap value [dict get $arrivals $instance] { expr {$value - $at_pin} }]
    puts [format "flat insertion %s pin_ps %.2f inside %s" $instance $at_pin [spread $inside]]
}

# PIN FIGURES
# Late arrival and rising transitions at the pins that FLAT_PINS names.
if {[info exists ::env(FLAT_PINS)]} {
    foreach name $::env(FLAT_PINS) {
        set pin [get_pins $name]
        puts [format "flat pin %s arrival_ps %.3f slew_max_ps %.3f slew_min_ps %.3f" $name \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
    }
}

# CLOCK TREE
# Written only when FLAT_TREE names a file. Every register, memory and clock gate, and each block's clock pin, is
# walked back to the clock port through the driver of each net. The port net of a block has no driver inside the
# block, so the walk steps out through the block's pin, which stays in the tree as a node of its own.
proc tree_node {pin} {
    global parents tree
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $parents $net_name]} {
        return [dict get $parents $net_name]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    set block_pin [get_pins -quiet $net_name]
    if {[llength $drivers] == 1} {
        set cell [get_cells -of_objects $drivers]
        set name [get_full_name $cell]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            set input [get_pins $name/CLK]
        } else {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        }
        if {[llength $input] != 1} {
            error "flat: $name ($ref) drives the clock tree but has no single clock input"
        }
        set node cell:$name
        puts $tree [format "cell %s %s %.3f %.3f %.3f %s" $name $ref [get_property $input arrival_max_rise] \
            [get_property $drivers arrival_max_rise] [get_property $input slew_max_rise] [tree_node $input]]
    } elseif {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
        set node port:[get_full_name [get_ports -of_objects $net]]
    } elseif {[llength $drivers] == 0 && [llength $block_pin] == 1 && [get_property $block_pin is_hierarchical]} {
        set node pin:$net_name
        puts $tree [format "pin %s %.3f %.3f %.3f %s" $net_name [get_property $block_pin arrival_max_rise] \
            [get_property $block_pin slew_max_rise] [get_property $block_pin slew_min_rise] [tree_node $block_pin]]
    } else {
        error "flat: net $net_name of the clock tree has [llength $drivers] drivers"
    }
    dict set parents $net_name $node
    return $node
}

if {[info exists ::env(FLAT_TREE)]} {
    set tree [open $::env(FLAT_TREE) w]
    set parents {}
    set clock_port [get_ports $::env(FLAT_CLOCK_PIN)]
    puts $tree [format "port %s %.3f" [get_full_name $clock_port] [get_property $clock_port arrival_max_rise]]

    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        lappend sinks $pin [expr {$ref in $memory_cells ? "memory" : "register"}]
    }
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
        lappend sinks [get_pins [get_full_name $cell]/CLK] gate
    }
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
        lappend sinks [get_pins $instance/$::env(FLAT_CLOCK_PIN)] block
    }
    foreach {pin kind} $sinks {
        puts $tree [format "sink %s %s %s %.3f %s" $kind [get_full_name $pin] \
            [get_property [get_cells -of_objects $pin] ref_name] [get_property $pin arrival_max_rise] [tree_node $pin]]
    }
    close $tree
    puts "flat tree sinks [expr {[llength $sinks] / 2}] nets [dict size $parents]"
}
puts "flat done"
