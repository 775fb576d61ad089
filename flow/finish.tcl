source flow/common.tcl
load_stage 5_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final
write_verilog $build_dir/6_final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# SIGN-OFF TIMING
# The kit has one set of extraction rules. Each corner reads the SPEF for itself, since one read for all left FF hold
# off sign-off's. The constraints are read again after it, as sign-off reads them, since the port budgets count from
# the register nearest the mean clock arrival on the extracted wires.
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
load_constraints
set_propagated_clock [all_clocks]
report_stage 6_final
report_clock_skew > $build_dir/reports/6_final.skew.rpt
