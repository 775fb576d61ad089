# One timing view in a session of its own: the cell as the library holds it, then one instance of it timed with
# zero external delay and a propagated clock, so that its clock-to-output and port checks show at its pins.
set cell $::env(VIEW_CELL)
read_liberty $::env(VIEW_LIB)
report_lib_cell $cell > $::env(VIEW_REPORT)

read_verilog $::env(VIEW_WRAPPER)
link_design view_wrapper
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 5 [all_outputs]
set_propagated_clock [all_clocks]

# PORTS
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}
set outputs 0
set inputs 0
foreach pin [get_pins u_view/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name eq "core_clk"} {
        continue
    }
    if {$direction eq "output"} {
        incr outputs
        set late  [get_property $pin arrival_max_rise]
        set late2 [get_property $pin arrival_max_fall]
        set early [get_property $pin arrival_min_rise]
        set early2 [get_property $pin arrival_min_fall]
        set values [lmap value [list $late $late2 $early $early2] { expr {[finite $value] ? $value : "none"} }]
        puts "view output $name [join $values { }]"
    } elseif {$direction eq "input"} {
        incr inputs
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        puts "view input $name [expr {[finite $setup] ? $setup : "none"}] [expr {[finite $hold] ? $hold : "none"}]"
    }
}
puts "view done outputs $outputs inputs $inputs"
