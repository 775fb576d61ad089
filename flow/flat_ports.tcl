# PORT BUDGETS AS FLAT TIMING COUNTS THEM
# Sign-off sees each slice as a macro and counts the port budgets from the register nearest the mean clock arrival
# at the top's own registers. Flat timing across both levels counts them from the mean over the registers of both
# levels, which the slices' later registers move later. Stages that repair timing here time the inputs' setup and
# the outputs' hold that much later, by the offsets {setup PS hold PS} in ::flat_port_offsets. Every set_budget line
# of the constraints is applied again with them, and a line that does not parse is an error.
proc apply_flat_port_offsets {} {
    if {![info exists ::flat_port_offsets]} {
        return
    }
    if {![info exists ::outside]} {
        error "apply_flat_port_offsets: the constraints set no reference for the port budgets"
    }
    set setup [dict get $::flat_port_offsets setup]
    set hold  [dict get $::flat_port_offsets hold]
    set lines 0
    set source [open $::sdc_file]
    set text [read $source]
    close $source
    foreach line [split $text "\n"] {
        if {![string match "set_budget *" $line]} {
            continue
        }
        if {![regexp {^set_budget (\[get_ports [^]]+\]) ([0-9.]+)$} $line -> ports delay]} {
            error "apply_flat_port_offsets: unparsed budget line: $line"
        }
        set ports [uplevel #0 [list subst $ports]]
        set ins  [get_ports -quiet -filter "direction == input" $ports]
        set outs [get_ports -quiet -filter "direction == output" $ports]
        if {[llength $ins] > 0} {
            set_input_delay {*}$::outside -max [expr {$delay + $setup}] $ins
        }
        if {[llength $outs] > 0} {
            set_output_delay {*}$::outside -min [expr {-$hold}] $outs
        }
        incr lines
    }
    if {$lines == 0} {
        error "apply_flat_port_offsets: no budget line in $::sdc_file"
    }
    puts "flat port offsets: inputs' setup $setup ps later, outputs' hold $hold ps later, $lines budget lines"
}
