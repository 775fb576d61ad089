# Margins that the layout's stages before routing add to sign-off's constraints, where trial runs lost slack between
# global route and the extracted routes. Repair then keeps that much more setup slack there, and hold repair puts no
# delay cells on those paths that the routes would need back.
proc tighten_constraints {} {
    # Input delays, as {port delay}.
    if {[info exists ::tighter_inputs]} {
        set reference [at_mean_arrival core_clk]
        foreach {port delay} $::tighter_inputs {
            set_input_delay {*}$reference -max $delay [get_ports $port]
        }
    }
    # Setup uncertainty at the clock pins of the clock gates.
    if {[info exists ::gate_setup_uncertainty]} {
        foreach gate [get_cells -hierarchical *] {
            if {[string match ICG* [get_property $gate ref_name]]} {
                set_clock_uncertainty -setup $::gate_setup_uncertainty [get_pins -of_objects $gate -filter "name == CLK"]
            }
        }
    }
}
