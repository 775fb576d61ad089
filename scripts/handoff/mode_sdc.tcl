# Writes one level's constraints for one mode, with the mode's case set and every reference pin resolved on the
# routed layout, so that the file reads without the sign-off command's procedures, which the source constraints use.
source flow/common.tcl
read_db $build_dir/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

set mode $::env(SDC_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
puts "mode_sdc $block $mode written"
