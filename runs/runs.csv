run,block,stage,setup_worst_slack_ps,setup_tns_ps,hold_worst_slack_ps,overflow,drc,cell_area_um2,note
01_slice_memory_pins,crb_slice,5_route,3.6,0.0,13.1,not recorded,2940,835.7,development body; slack at global route; before the pin-column obstruction
01_slice_memory_pins,crb_slice,5_route,27.6,0.0,10.2,not recorded,0,811.9,development body; slack at global route; with the M5 obstruction over each pin column
02_slice_first_place,crb_slice,3_place,37.1,0.0,-8.4,not routed,not routed,3714.0,slice RTL working tree; SS; hold before the tree
02_slice_first_place,crb_slice,4_cts,-71.1,-71.1,10.0,not routed,not routed,3987.4,one endpoint: cw_wr_valid to u_write.u_data_gate
04_top_floorplan_congestion,crb_top,5_grt,not recorded,not recorded,not recorded,58811,not routed,4415.0,development body; cells in the channels; combining memories face to face under the slices; slice views without a tree
04_top_floorplan_congestion,crb_top,5_grt,not recorded,not recorded,not recorded,3953,not routed,2988.7,development body; channels without rows; memories back to back under the slices; routed from placement
04_top_floorplan_congestion,crb_top,5_grt,not recorded,not recorded,not recorded,15,not routed,2988.7,development body; memories halfway up the strip; routed from placement
05_top_first_place,crb_top,3_place,-354.1,-1379037.2,-6.4,not routed,not routed,12497.1,top RTL; SS; scan_en left free in the flow; hold before the tree
05_top_first_place,crb_top,3_place,-125.3,-6002.4,-4.6,not routed,not routed,12696.5,mode func in the flow; high combining memory west
05_top_first_place,crb_top,4_cts,-200.4,-1414.6,10.0,not routed,not routed,13824.4,memory clock pins hung on register leaves
05_top_first_place,crb_top,5_grt,-196.0,-3295.8,-26.9,203,not routed,13824.4,no repair after the global route
05_top_first_place,crb_top,4_cts,-194.7,-1300.0,10.0,not routed,not routed,13704.0,same placement; memories on the register tree
05_top_first_place,crb_top,3_place,-41.3,-122.7,-6.9,not routed,not routed,12686.5,low combining memory west
05_top_first_place,crb_top,5_grt,-172.3,-3799.9,-12.5,119,not routed,13661.1,after the tree; no repair after the global route
05_top_first_place,crb_top,3_place,-42.6,-877.2,-7.5,not routed,not routed,12684.1,M8 2.0 um over the slice row
05_top_first_place,crb_top,4_cts,-181.6,-1458.1,10.0,not routed,not routed,13683.1,12 of 14 failing endpoints are rel_ready into clock gate enables
05_top_first_place,crb_top,5_grt,-158.9,-1340.3,-22.7,70,not routed,13683.1,no repair after the global route
06_slice_first_route,crb_slice,5_1_grt,84.4,0.0,11.4,106,not routed,4046.0,slice RTL 143d1e2; flow as found; edges over the 25% reserve after the incremental route
06_slice_first_route,crb_slice,6_final,99.6,0.0,10.0,106,0,4046.0,extracted; sign-off slack run: setup +105.7 and hold +10.1; 125 ports without a buffer
06_slice_first_route,crb_slice,6_final,42.9,0.0,28.4,173,0,4464.0,hold margin 35 ps: 6837 hold buffers after the tree
06_slice_first_route,crb_slice,6_final,85.0,0.0,13.3,19,0,4238.6,hold margin 20 ps; memory gap 4.32 um; M5 at 2.7 um
06_slice_first_route,crb_slice,6_final,79.8,0.0,16.9,0,0,4262.1,gap 8.64 um; M6 reserve 15%; full route after repair; density 0.58; sign-off hold +16.7
06_slice_first_route,crb_slice,6_final,87.0,0.0,17.7,3,0,4263.9,density 0.55; M5 at 1.8 um and 0.216 um straps at 1.35 um over the memories
06_slice_first_route,crb_slice,6_final,74.3,0.0,12.7,8,0,4246.7,slice RTL 15dff73; sign-off setup +83.0 and hold +5.6 at FF on da_slot[4]
06_top_first_route,crb_top,6_final,-130.7,-836.8,5.7,73,0,14575.7,before the scan enable repair; flow extraction
06_top_first_route,crb_top,signoff,-127.2,-798.8,6.4,73,0,14575.7,slack and electrical groups only; 9 endpoints from rel_ready; SE slew over on 4 pins
06_top_first_route,crb_top,5_1_grt,-205.9,-1579.6,2.0,75,not routed,14535.7,scan enable tree repaired with scan_en free
06_top_first_route,crb_top,6_final,-140.5,-945.5,6.0,75,0,14535.7,flow extraction
06_top_first_route,crb_top,signoff,-137.7,-926.9,1.0,75,0,14535.7,slack and electrical groups only; 8 endpoints from rel_ready; rq_rd_ready lost its port buffer
07_slice_first_signoff,crb_slice,signoff,83.0,0.0,5.6,8,0,4149.2,full sign-off of the run 06 layout: FAIL; 23 checks pass; coverage mutants and gatesim stop on the cex run; IR 0.27%
07_slice_first_signoff,crb_slice,signoff,83.0,0.0,5.6,8,0,4149.2,second full run after the tag pool fix: 27 checks pass; bench fails only on its stale pending row
07_slice_first_signoff,crb_slice,signoff,83.0,0.0,5.6,8,0,4149.2,third full run on 424b614 with the pending list cleared: SIGNOFF PASS
08_top_scan_route,crb_top,5_1_grt,-24.2,-24.2,-4.6,230,not routed,13835.4,top RTL d43084a; chains through the slices with lockup latches; port nets and buffers kept from repair
08_top_scan_route,crb_top,6_final,-17.9,-28.8,-7.4,230,0,13835.4,flow extraction; hold misses from cfg_out_ready that hold repair could not reach
08_top_scan_route,crb_top,6_final,-45.1,-326.1,16.8,not recorded,0,14740.4,trial; hold margin 35 ps
08_top_scan_route,crb_top,5_1_grt,-35.9,-5672.1,-28.5,203,not routed,13543.5,only the port buffers kept from repair
08_top_scan_route,crb_top,6_final,0.9,0.0,12.9,203,0,13543.5,flow extraction; the layout of the first full sign-off
09_top_first_signoff,crb_top,signoff,7.5,0.0,7.0,203,0,13360.0,full sign-off of that layout: FAIL; 21 checks pass; IR 3.24%; 6 slew pins; M4.W.3 inside the slices
08_top_scan_route,crb_top,6_final,-47.4,-554.4,-3.8,not recorded,0,13852.4,trial; repair_design on the global routes before detailed routing
08_top_scan_route,crb_top,5_1_grt,-22.0,-56.9,-2.2,251,not routed,13685.2,M7 at 1.8 um over the slices
08_top_scan_route,crb_top,6_final,19.6,0.0,9.8,251,0,13685.2,flow extraction; final layout; flat setup +19.6 and hold +2.0 at FF; skew 95.9 ps at SS
09_top_first_signoff,crb_top,signoff,27.8,0.0,8.3,251,0,13501.5,full sign-off of the final layout with --record: OPEN; 23 checks pass; IR 2.41%; 12 slew pins; M4.W.3 inside the slices
10_release,crb_slice,5_1_grt,39.0,0.0,19.3,25,not routed,4243.6,make signoff from a clean clone of 8b9d0b5; straps over the register files 0.12 um at 0.864 um
10_release,crb_slice,6_final,64.1,0.0,18.8,25,0,4243.6,flow extraction
10_release,crb_slice,signoff,64.4,0.0,18.4,25,0,4146.0,SIGNOFF PASS; IR 0.31%; no M4.W.3 in 36 windows
10_release,crb_top,5_1_grt,24.3,0.0,6.0,237,not routed,13825.4,slew repair on the final global routes
10_release,crb_top,6_final,15.4,0.0,11.0,237,0,13825.9,flow extraction; flat setup +15.4 and hold +11.1 at FF; skew 64.1 ps at SS
10_release,crb_top,signoff,12.9,0.0,12.6,237,0,13642.3,run A: FAIL only on two pending rows that nothing failed under; 27 checks pass; IR 2.40%; no slew miss; no M4.W.3
10_release,crb_top,signoff,12.9,0.0,12.6,237,0,13642.3,run B on the same build with the two rows removed and the bench of a8b9f8a: SIGNOFF PASS; 29 checks pass
10_release,crb_top,signoff,12.9,0.0,12.6,237,0,13642.3,make signoff from a clean clone of 0631a05: SIGNOFF PASS at both levels; 14 of 14 steps pass; stages identical to the release run
11_handoff,crb_top,handoff,15.4,0.0,11.1,237,0,13825.9,make handoff and check-handoff from a clean clone of 3935f3b on the layout of 0631a05; flat figures; every read-back passes
12_closure,crb_top,6_final,-16.5,-16.5,10.1,not recorded,0,13865.9,paced splitter (96dbc6c); flow's final report; gate of u_line_gate sized to ICGx8DC; run stopped before sign-off
12_closure,crb_top,6_final,32.8,0.0,9.6,223,0,13938.2,clock gates kept off the DC variants (1c4c3ba); flow's final report
12_closure,crb_slice,signoff,64.4,0.0,18.4,25,0,4146.0,release 1.0: make signoff from a clean clone of 1c4c3ba; SIGNOFF PASS; 28 checks; layout identical to 0631a05
12_closure,crb_top,signoff,35.4,0.0,13.5,223,0,13754.6,release 1.0: make signoff from a clean clone of 1c4c3ba; SIGNOFF PASS; 29 checks; 14 of 14 steps; skew 73.1 ps; IR 2.41%
12_closure,crb_top,handoff,26.5,0.0,9.6,223,0,13754.6,make handoff and check-handoff in the release clone of 1c4c3ba; flat figures; every read-back passes
13_recovery,crb_top,5_1_grt,2.9,0.0,-0.6,not recorded,not recorded,13411.6,run A: hold repaired once at global route; delay cells for hold repair alone; scan runs grouped by clock leaf; 83215 placed and 15801 delay cells
13_recovery,crb_slice,5_1_grt,47.4,0.0,18.5,not recorded,not recorded,4040.7,run A; 24237 placed and 2133 delay cells
13_recovery,crb_top,5_1_grt,9.9,0.0,-6.2,not recorded,not recorded,12723.6,run B: next leaf no later; no padding of ends that meet the margin; 75554 placed and 8895 delay cells
13_recovery,crb_top,6_final,13.4,0.0,5.6,not recorded,not recorded,12723.8,run B; flow's final report
13_recovery,crb_slice,6_final,78.4,0.0,14.7,not recorded,not recorded,4006.5,run B; 23617 placed and 1389 delay cells; sign-off timing setup +79.0 ps and hold +14.0 ps
13_recovery,crb_top,5_1_grt,-10.8,-35.8,-1.2,not recorded,not recorded,12755.5,run B2: timing-driven placement's buffers taken out; 73048 placed; not taken
13_recovery,crb_top,6_final,-12.1,-1241.5,-1.8,not recorded,not recorded,13031.0,run C: B on its own slice views; sign-off timing setup -3.0 ps and hold -28.1 ps at SS on 220 input ports
13_recovery,crb_top,6_final,1.5,0.0,5.0,not recorded,not recorded,13068.4,run D: timing repaired on the extracted routes; final report reads the SPEF first; sign-off timing setup -2.6 ps and hold met
13_recovery,crb_top,6_final,-5.1,-27.0,4.7,not recorded,not recorded,12596.1,run E: constant registers removed (817ed85)
13_recovery,crb_top,6_final,-32.3,-3840.5,4.4,not recorded,not recorded,12888.1,run F: clock buffer before the merge output stage's gate; taken back
13_recovery,crb_top,6_final,-5.7,-13.6,4.8,not recorded,not recorded,12594.9,run G: hold repair keeps the setup margin
13_recovery,crb_top,6_final,-6.8,-6.8,5.2,not recorded,not recorded,12569.4,run H: rel_ready 20 ps later before routing
13_recovery,crb_top,6_final,10.6,0.0,5.3,not recorded,not recorded,12900.5,run I (e442650): clock gate enables against 20 ps more setup uncertainty before routing; 76534 placed and 11210 delay cells; sign-off timing met
13_recovery,crb_slice,signoff,93.7,0.0,12.2,25,0,3917.5,make signoff from a clean clone of e442650; SIGNOFF PASS; 28 checks
13_recovery,crb_top,signoff,11.4,0.0,5.5,135,0,12716.8,make signoff from a clean clone of e442650; SIGNOFF PASS; 29 checks; 15 of 16 steps; flat timing failed: setup -4.3 ps at SS (rel_ready) and hold -2.3 ps at FF (rq_rd_hdr); not a release
13_recovery,crb_top,6_final,11.4,0.0,5.7,not recorded,0,12919.5,run J: route stage times ports with flat offsets (16 ps setup at inputs and 10 ps hold at outputs); flat hold +5.7 ps; flat setup -4.5 ps on rel_ready
13_recovery,crb_top,5_1_grt,-17.1,-1084.3,-0.7,not recorded,not recorded,12892.4,run K: flat offsets from the clock tree on (figures against the offset budgets); router left one short; extraction stopped; not taken
13_recovery,crb_top,6_final,14.2,0.0,6.2,not recorded,0,12919.5,run L (7ef564b): J and spare hold cells on setup misses taken out (one at rel_ready); flat setup +14.2 ps and hold +6.2 ps; sign-off slack 36 of 36
13_recovery,crb_slice,signoff,93.7,0.0,12.2,25,0,3917.5,release 1.1: make signoff from a clean clone of 7ef564b; SIGNOFF PASS; 28 checks; 23787 placed and 1405 delay cells
13_recovery,crb_top,signoff,14.6,0.0,6.0,135,0,12735.8,release 1.1: make signoff from a clean clone of 7ef564b; SIGNOFF PASS; 29 checks; 16 of 16 steps; skew 84.4 ps; IR 2.41%; 76812 placed and 11479 delay cells
13_recovery,crb_top,handoff,14.2,0.0,6.2,135,0,12735.8,make handoff and check-handoff in the release clone of 7ef564b; flat figures; 29 files; every read-back passes
14_clock_tree,crb_slice,6_final,62.6,0.0,7.2,not recorded,0,4017.6,run M: BUFx16f and BUFx24 in the tree with leaves of up to 40; tree 254.8 ps at SS after the tree stage; 1522 delay cells; not taken
14_clock_tree,crb_slice,6_final,74.0,0.0,13.7,not recorded,0,4013.0,run N: M with leaves of up to 24; 256.9 ps after the tree stage; 23773 placed and 1495 delay cells; taken
14_clock_tree,crb_slice,4_cts,63.9,0.0,-26.9,not recorded,not recorded,3978.0,run O: register files asked 15 ps early; tree 326 to 346 ps; stopped
14_clock_tree,crb_slice,4_cts,82.0,0.0,-33.2,not recorded,not recorded,3947.6,run P: the registers that write the register files asked 15 ps late; tree 281 to 303 ps; stopped
14_clock_tree,crb_slice,6_final,22.8,0.0,4.5,not recorded,0,4129.6,run Q: register file clocks on the leaf of their writers; hold -180.6 ps after the tree; not taken
14_clock_tree,crb_top,6_final,2.2,0.0,5.1,not recorded,0,13109.8,run R: BUFx16f and BUFx24 at the top; flat insertion 548.2 ps; skew 71.6/60.5 ps; top mean +8.1/+2.4 ps
14_clock_tree,crb_top,6_final,-11.0,-18.1,6.2,not recorded,0,12919.3,run S: R with every clock gate at the centre of its registers; skew 53.5/42.1 ps; 74843 placed and 8881 delay cells
14_clock_tree,crb_top,6_final,-9.9,-9.9,6.1,not recorded,0,12937.2,run T: S without the flat port offsets; skew 53.4/42.1 ps; sign-off slack -0.21 ps at the line gate's enable
14_clock_tree,crb_top,6_final,24.6,0.0,5.5,not recorded,0,13136.8,run U: S with the tree builder's gate copies (216); skew 62.0/46.4 ps; 77081 placed cells
14_clock_tree,crb_top,6_final,24.6,0.0,5.5,not recorded,0,13134.7,run U without the flat port offsets; 77044 placed cells
14_clock_tree,crb_top,6_final,13.7,0.0,4.6,not recorded,0,13402.3,run V: S with eight copies of the line gate by script; insertion 571.1 ps; skew 73.2/60.5 ps; 80538 placed cells
14_clock_tree,crb_top,6_final,-22.5,-22.5,4.0,not recorded,0,13043.6,run W: T with copies of the line gate alone allowed; none made; ring flush path
14_clock_tree,crb_top,6_final,22.8,0.0,5.5,not recorded,0,13063.4,run X: T with the line gate at the register nearest its enable driver; skew 73.5/60.3 ps
14_clock_tree,crb_top,6_final,16.3,0.0,9.5,not recorded,0,13183.2,run Y: T with one gate copy per column of registers; skew 63.5/48.2 ps; 82562 placed cells (9000 buffers of the last repair step)
14_clock_tree,crb_top,6_final,0.9,0.0,9.3,not recorded,0,12662.0,run Z: Y without the last step of setup repair at global route; skew 57.7/42.6 ps; 73325 placed and 7107 delay cells
14_clock_tree,crb_top,6_final,7.1,0.0,6.4,not recorded,0,12430.5,run AA: Z with a setup margin of 20 ps; skew 70.5/53.1 ps
14_clock_tree,crb_top,6_final,2.3,0.0,9.1,not recorded,0,12482.3,run AB: Z with a tree skew bound of 30 ps; skew 73.0/51.2 ps
14_clock_tree,crb_top,6_final,-3.7,-3.7,7.7,not recorded,0,12730.3,run AB with a setup margin of 20 ps; skew 79.7/61.4 ps
14_clock_tree,crb_top,6_final,0.9,0.0,9.3,not recorded,0,12662.0,run AC: Z with a setup margin of 15 ps on the extracted routes; no change
14_clock_tree,crb_top,6_final,-0.2,-0.2,5.4,not recorded,0,12661.0,run AC: Z with a setup margin of 20 ps at global route only
14_clock_tree,crb_top,6_final,-27.4,-36.3,7.2,not recorded,0,12688.4,run AD: gate copies by halving to 256 registers; insertion 563.2 ps; skew 69.4/52.5 ps
14_clock_tree,crb_top,6_final,26.0,0.0,10.4,not recorded,0,12727.7,run AD with a tree skew bound of 30 ps; insertion 569.9 ps; skew 58.9/55.7 ps
14_clock_tree,crb_top,5_1_grt,-24.2,-2143.0,5.8,not recorded,not recorded,12454.1,run AD: columns split above 256 registers with a margin of 20 ps; router left a short after three calls; extraction stopped
14_clock_tree,crb_top,6_final,23.4,0.0,5.2,not recorded,0,12804.2,run AD: columns split above 256 registers; skew 82.7/66.2 ps
14_clock_tree,crb_top,6_final,29.4,0.0,5.6,not recorded,0,13063.5,run AE (bb93219): T with the line gate beside its enable logic; insertion 548.3 ps; skew 66.7/57.8 ps; top mean -0.5/+1.0 ps; 76346 placed and 9924 delay cells; sign-off slack +27.4 ps
14_clock_tree,crb_slice,signoff,79.8,0.0,12.8,32,0,3915.4,release 1.2: make signoff from a clean clone of bb93219; SIGNOFF PASS; 28 checks; 23773 placed and 1495 delay cells; overflow is gcell edges over the adjusted capacity at the last global route
14_clock_tree,crb_top,signoff,27.4,0.0,3.5,203,0,12879.9,release 1.2: make signoff from a clean clone of bb93219; SIGNOFF PASS; 29 checks; 14 of 16 steps (clock skew and census targets failed on the release's targets); flat skew 66.7/57.8 ps; 392.96 mW; IR 2.4089/2.3244%; 76346 placed and 9924 delay cells
14_clock_tree,crb_top,handoff,28.5,0.0,5.4,203,0,12879.9,make handoff and check-handoff in the release clone of bb93219; flat figures; 29 files; every read-back passes
14_clock_tree,crb_top,6_final,-5.8,-5.8,4.7,not recorded,0,13051.4,power trial: AE with a setup margin of 5 ps before routing; the top's own power 68.81 mW in sign-off's power check (68.89 for AE read the same way); setup short
15_memory_clock_gates,crb_top,6_final,30.5,0.0,5.7,not recorded,0,12622.7,run AF: the ring writer's five memories behind their own clock gates; flat skew 79.0/67.4 ps; insertion 562.0 ps; top mean -3.8/-2.5 ps; 74833 placed and 10433 delay cells; sign-off slack +31.3/+6.8 ps; the top's own power 53.67 mW in sign-off's power check (68.89 for release 1.2's first cut read the same way)
15_memory_clock_gates,crb_top,6_final,30.5,0.0,5.7,not recorded,0,12622.7,run AG: AF with the tree builder's level balancing asked for; the builder reports that it always balances gated branches and the layout is AF's
15_memory_clock_gates,crb_top,6_final,1.1,0.0,6.4,not recorded,0,12727.8,run AH: AF with the buffer behind each memory gate taken out after the tree; the ICGx1 gates drove the memory clock pins at 290 ps of slew; memories clocked at 623.7 to 700.4 ps; flat skew 176.8/84.2 ps
15_memory_clock_gates,crb_top,6_final,3.4,0.0,5.9,not recorded,0,12816.2,run AI: AH with the memory gates sized to ICGx5; setup 27 ps below AF
15_memory_clock_gates,crb_top,6_final,23.5,0.0,5.3,not recorded,0,12624.2,run AJ: AF with clock cells resized on the extracted routes towards a window of 25 ps round the top's mean; the rerouted nets of the resized cells took 13 to 31 ps longer wires and the latest register rose from 604.6 to 649.1 ps
15_memory_clock_gates,crb_top,6_final,21.1,0.0,4.1,not recorded,0,12766.1,run AK: AF without rel_ready's tighter budget before routing; flat skew 66.8/56.2 ps; insertion 556.2 ps; 76352 placed and 11875 delay cells (over 11479); sign-off slack +17.0/+2.3 ps; flat +15.9/+5.6 ps
15_memory_clock_gates,crb_slice,signoff,79.8,0.0,12.8,32,0,3915.4,release 1.2: make signoff from a clean clone of cc2aaaa; SIGNOFF PASS; 28 checks; the first cut's slice; 23773 placed and 1495 delay cells; overflow is gcell edges over the adjusted capacity at the last global route
15_memory_clock_gates,crb_top,signoff,31.3,0.0,6.8,134,0,12439.0,release 1.2: make signoff from a clean clone of cc2aaaa; SIGNOFF PASS; 29 checks; 14 of 16 steps (clock skew and census targets failed on the release's targets); flat skew 79.0/67.4 ps; insertion 562.0 ps; 377.74 mW; IR 2.4086/1.481%; 74833 placed and 10433 delay cells
15_memory_clock_gates,crb_top,handoff,27.2,0.0,5.7,134,0,12439.0,make handoff and check-handoff in the release clone of cc2aaaa; flat figures; 29 files; every read-back passes
16_slice_memory_gates,crb_slice,6_final,80.3,0.0,not recorded,not recorded,not recorded,not recorded,run AL: register file and tag table gates with the slice's tree bound of 30 ps; 23677 placed and 1467 delay cells; power check alone 37.19 mW; drop 0.16%
16_slice_memory_gates,crb_top,signoff,15.8,0.0,1.7,not recorded,not recorded,not recorded,run AL: top on AL's slice; setup from rel_ready to u_merge.out_data_n under the +25 ps target; 76392 placed and 10302 delay cells; flat skew 81.2/61.5 ps; insertion 563.2 ps
16_slice_memory_gates,crb_slice,4_cts,59.3,0.0,-82.9,not recorded,not recorded,not recorded,run AN: AM with the memory gates sized to ICGx5 and the buffer behind each removed after the tree; same latency (284.2 to 302.6 ps) and 27959 instances at global route against 27065; dropped
16_slice_memory_gates,crb_slice,signoff,74.5,0.0,8.2,31,0,3925.3,run AM and release 1.3 candidate: make signoff from a clean clone of 6b25dc7; SIGNOFF PASS; 28 checks; tree bound 20 ps; 23709 placed and 1485 delay cells; 37.31 mW; drop 0.1511/0.1360%; overflow is gcell edges at the last global route
16_slice_memory_gates,crb_top,signoff,27.3,0.0,5.6,87,0,12473.1,run AM and release 1.3 candidate: make signoff from a clean clone of 6b25dc7; SIGNOFF PASS; 29 checks; 16 of 19 steps (clock skew and its release 1.2 step and census targets failed); flat skew 69.7/60.5 ps; insertion 572.0 ps; 199.70 mW; drop 1.1119/0.9487%; 74684 placed and 9734 delay cells
16_slice_memory_gates,crb_slice,signoff,74.5,0.0,8.2,31,0,3925.3,release 1.3: make signoff from a clean clone of 728cb57; SIGNOFF PASS; 28 checks; routed DEF byte for byte that of 6b25dc7; 23709 placed and 1485 delay cells; 37.31 mW; drop 0.1511/0.1360%
16_slice_memory_gates,crb_top,signoff,27.3,0.0,5.6,87,0,12473.1,release 1.3: make signoff from a clean clone of 728cb57; SIGNOFF PASS; 29 checks; 17 of 20 steps (both clock skew steps and census targets failed); flat skew 69.7/60.5 ps; insertion 572.0 ps; 199.70 mW; drop 1.1119/0.9487%; 74684 placed and 9734 delay cells
16_slice_memory_gates,crb_top,handoff,24.2,0.0,8.0,87,0,12473.1,make handoff and check-handoff in the release clone of 728cb57; flat figures; 29 files; manifest at 728cb57 with a clean tree; every read-back passes
17_timeout_folds,crb_top,6_final,15.5,0.0,6.4,not recorded,not recorded,13299.4,candidate of 1c48553 (fold order by tag, 0a29348): make signoff from a clean clone; the flow's own figures at 6_final; sign-off failed size at 55814 synthesized cells against 54000 and was stopped after its routing check; slice SIGNOFF PASS as in release 1.3
17_timeout_folds,crb_slice,signoff,74.5,0.0,8.2,not recorded,0,3925.3,release 1.4: make signoff from a clean clone of 80bf58a; SIGNOFF PASS; 28 checks; the slice RTL of release 1.3 and the same sign-off timing and area; 23709 placed and 1485 delay cells; 36.12 mW at the 500 ns round trip; drop 0.1509/0.1354%
17_timeout_folds,crb_top,signoff,18.4,0.0,6.1,84,0,12787.4,release 1.4: make signoff from a clean clone of 80bf58a; SIGNOFF OPEN; 28 checks passed and the two rate goals open (58.95/58.91 bytes a cycle at reads answered 468 to 531 cycles after their post); 18 of 22 steps (both clock skew steps and the census and release targets failed); flat setup +32.8 ps at SS and hold +6.8 ps at FF; flat skew 62.5/46.7 ps; insertion 566.7 ps; 192.76 mW; drop 1.0763/0.7697%; 53373 synthesized and 76779 placed cells; 8433 delay cells
17_timeout_folds,crb_top,handoff,32.8,0.0,6.8,84,0,12787.4,make handoff and check-handoff in the release clone of 80bf58a; flat figures; 29 files; manifest at 80bf58a with a clean tree; every read-back passes
18_rate_bound_and_checks,crb_slice,signoff,74.5,0.0,8.2,not recorded,0,3925.3,make signoff from a clean clone of 8a62761 (RTL and flow of 80bf58a); SIGNOFF PASS; 28 checks; routed DEF byte-identical to release 1.4
18_rate_bound_and_checks,crb_top,signoff,18.4,0.0,6.1,84,0,12787.4,make signoff from a clean clone of 8a62761 (RTL and flow of 80bf58a); SIGNOFF OPEN; 28 checks passed and the two rate goals open (58.95/58.91); 20 of 24 steps (both clock skew steps and the census and release targets failed); flat +32.8/+6.8 ps; routed DEF byte-identical to release 1.4
