# DESIGN
set design      crb_slice
set reset_port  core_rst_n
set sdc_file    constraints/crb_slice.sdc
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set threads     8

# MACROS
set macro_names {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs  [lmap name $macro_names { file join $lef_dir $name.lef }]
set macro_libs  [lmap name $macro_names { file join $lib_dir $name.lib }]

# LIBRARIES
# Flops and clock buffers are RVT and logic is LVT. SLVT is loaded for repair only.
proc corner_libs {corner vts} {
    set files {}
    foreach vt $vts {
        foreach group {AO OA SIMPLE INVBUF} {
            lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        }
    }
    lappend files {*}[glob $::lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
    lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]]
    return $files
}
set synth_libs  [corner_libs SS LVT]
set layout_vts  {LVT SLVT}
set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [lmap vt {R L SL} { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set cell_gds    [lmap vt {R L SL} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops go in by swap after the floorplan.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
}
# Data logic stays off the RVT buffers and inverters, which are kept for the clock tree.
set layout_dont_use [concat $dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R CKINV*_ASAP7_75t_R HB*_ASAP7_75t_R}]
# The LVT delay cells serve hold repair, mostly at the register files' 50 ps hold.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set scan_swap {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}
set scan_chains 16
set scan_band   0.54
set tie_cells   {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
set site        asap7sc7p5t
set die_width   84.096
set die_height  142.83
set core_margin 1.08
set tap_cell    TAPCELL_ASAP7_75t_R
set tap_pitch   25
set macro_row_halo 2.16
# A channel between the reorder row and the memories below it. The M2 and M4 wires that cross a memory column
# have no other way past, since the register files block M1 to M4.
set memory_gap  8.64

# ROUTING
set min_layer       M2
set max_layer       M6
set min_clock_layer M4
set route_adjustment 0.25
# Over the register files M6 is the only free horizontal layer. It holds no pins, so it keeps a smaller reserve.
set layer_adjustments {M6 0.15}

# POWER GRID
# The slice may drop only 0.5% inside, so M5 runs at three times the M6 pitch, and wider and denser over the
# register files, whose clock pins draw most of the current.
# layer width spacing pitch offset
set pdn_pin_layer M6
set pdn_straps {
    M5 0.12  0.072 1.8 0.300
    M6 0.288 0.096 5.4 0.513
}
# Straps over the register files, from each one's west edge. The first pair clears the M5 keep-out over the pin
# column. They are 0.12 um wide and twice as dense as wider ones would be: at 0.216 um the kit's wide via rule
# covers the memories' whole 0.096 um M4 rail, and the deck forbids M4 of that height (M4.W.3).
set memory_straps {
    M5 0.12 0.072 0.864 0.6
}

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# RVT buffers up to BUFx24. The larger two drive the upper levels, which took the tree from 6 levels to 5 and its
# insertion at SS from 311 to 257 ps after the tree.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_wire_layer  M5

# FILL
# Each Vt has its own fillers, for the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# TIMING REPAIR
set setup_margin 10
# Extraction took up to 13 ps of hold off an endpoint against the global route estimate, and flat timing at the top
# reads another 4 to 6 ps worse.
set hold_margin  20
set hold_buffer_percent 40
