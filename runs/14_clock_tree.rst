Clock trees of both levels, and release 1.2
============================================

Release 1.1 (7ef564b) met sign-off at both levels, but its clock tree took 64% of the period to reach the
registers, left the top's own registers 15.4 ps before the mean over both levels at SS, and spread the arrivals
over 86.8 ps. This record covers where that insertion went, the trials that rebuilt both trees, and the release
run of bb93219, which is release 1.2.

.. image:: 14_release_top.png
   :width: 600

Where the insertion went
------------------------

``make clock-tables CLOCK_FROM=<release build of 7ef564b>`` walks every clock pin back to the port through the
driver of each net, flat across both levels, and prints the tree of each path class stage by stage. At SS:

.. code-block:: text

   crb_top, port to block clock pins: 4 sinks, insertion min/mean/max 340.5 347.7 360.9 ps, buffer levels 6 to 6
     stage   sinks    wire min mean max    cell min mean max  cells at the stage
     1           4    3.5    3.5    3.5   38.6   38.6   38.6  BUFx12 1
     2           4    9.6    9.6    9.6   49.0   49.0   49.0  BUFx12 1
     3           4    9.3    9.3    9.3   53.1   53.1   53.1  BUFx12 1
     4           4    2.4    7.6   12.8   52.1   53.6   55.2  BUFx12 2
     5           4    2.3    4.7    7.1   53.1   54.4   55.8  BUFx12 2
     6           4    2.8    9.7   15.6   51.2   54.5   56.9  BUFx12 1, BUFx8 3
   crb_top, port to registers: 19339 sinks, insertion min/mean/max 584.8 621.1 671.6 ps, buffer levels 11 to 13
     behind a clock gate: 13108 of 19339, gate at stage 7 to 12, arrival at its CLK from the port 342.8 419.5 521.0 ps
     uncommon part min/mean/max 421.7 458.0 508.5 ps, of it added by the 5% late derate 20.1 21.8 24.2 ps
   crb_slice, block pin to registers: 25196 sinks, insertion min/mean/max 292.1 300.6 308.1 ps, buffer levels 4 to 6
     behind a clock gate: 17160 of 25196, gate at stage 3, 4

Every level of both trees was a BUFx12 or smaller that drove two to four buffers, at 45 to 55 ps a level. The top
took 6 levels to the slice pins and up to 13 to its registers, the slice 6 from its pin. Two causes set the top's
registers early or late against the slices':

- the placer leaves the top's 47 clock gates beside their enable logic, up to 190 um from the registers they
  clock (placement of run R), and the latest 512 registers (``u_line_gate``, 641.6 to 671.6 ps) hung behind a
  gate whose registers run from x = 71 to 428 um, while the splitter's gated registers in the west column ended 4
  to 14 ps before the top's mean;
- at the slew that the top delivers, the slice's timing view gave a clock tree path of 265.2 to 294.4 ps at SS
  (its minimum and maximum), while the flat insertion from each pin was 292.1 to 309.3 ps, 15 ps over the view's
  maximum, and the tree builder was free to spend 40 ps of skew on timing.

The plan's section "Clock tree" derives the least insertion that the floorplan allows, about 480 ps at SS.

Runs
----

Each run below changed the flow from the one it names. Figures are the flow's own last report on the extracted
routes (setup at SS, with sign-off's constraints), the flat clock skew step on the routed levels, and the kinds
census. On the line gate's enable the flow's report read 9.7 ps below sign-off's in run T (-9.9 against -0.21 ps)
and on the top's worst path 2.0 ps above it in run AE (+29.4 against +27.4 ps).

.. list-table:: Slice trials
   :header-rows: 1
   :widths: 6 44 50

   * - run
     - change
     - result
   * - M
     - BUFx16f and BUFx24 in the tree, BUFx24 at the root, leaves of up to 40 registers
     - tree 311.0 to 254.8 ps at SS after the tree stage, 392 to 328 buffers; 1,522 delay cells (1,405)
   * - N
     - M with leaves of up to 24, as before
     - 256.9 ps after the tree stage, 363 buffers; setup +74.0 ps, hold +13.7 ps; 23,773 placed and 1,495 delay
       cells. Taken
   * - O
     - N with the register files asked 15 ps before the registers (latency targets of the tree builder)
     - the builder delayed every other sink instead: insertion 326 to 346 ps; stopped at the tree stage
   * - P
     - N with the 663 registers that write the register files asked 15 ps late
     - insertion 281 to 303 ps, 22 ps more; stopped at the tree stage
   * - Q
     - N with each register file's clock pins moved to the leaf that clocks most of its writers
     - the leaf then drove the memory over an unbuffered wire: hold -180.6 ps after the tree; not taken

.. list-table:: Top trials, each on slice N
   :header-rows: 1
   :widths: 6 30 16 16 16 16

   * - run
     - change
     - flat insertion, SS (ps)
     - flat skew SS / FF (ps)
     - top mean against all, SS / FF (ps)
     - setup (ps); placed and delay cells
   * - R
     - BUFx16f and BUFx24, BUFx24 at the root
     - 548.2
     - 71.6 / 60.5
     - +8.1 / +2.4
     - +2.2; 76,579 and 10,454
   * - S
     - R, each clock gate at the centre of its registers
     - 555.3
     - 53.5 / 42.1
     - +0.9 / +0.6
     - -11.0 (line gate); 74,843 and 8,881
   * - T
     - S, no flat port offsets on the routes
     - 555.3
     - 53.4 / 42.1
     - +0.9 / +0.6
     - -9.9 (line gate); 75,021 and 8,881. Sign-off slack: -0.21 ps at the line gate's enable
   * - U
     - S, the builder's own gate copies (216)
     - 552.5
     - 62.0 / 46.4
     - +2.1 / +1.0
     - +24.6; 77,081 and 10,435 (77,044 without offsets)
   * - V
     - S, eight copies of the line gate by script
     - 571.1
     - 73.2 / 60.5
     - +8.5 / +5.0
     - +13.7; 80,538 and 13,465
   * - W
     - T, builder's copies for the line gate only, other gates held
     - not measured
     - not measured
     - not measured
     - no copy made; -22.5 (ring flush)
   * - X
     - T, the line gate at the register nearest its enable driver
     - 547.8
     - 73.5 / 60.3
     - +0.1 / +1.5
     - +22.8; 76,352 and 9,929
   * - Y
     - T, one gate copy for each column of registers a slice pitch wide
     - 550.7
     - 63.5 / 48.2
     - -1.7 / -3.6
     - +16.3; 82,562 and 7,379
   * - Z
     - Y, without the last step of setup repair at global route
     - 554.1
     - 57.7 / 42.6
     - 0.0 / -2.4
     - +0.9 (ring flush); 73,325 and 7,107
   * - AA
     - Z, setup margin 20 ps
     - 554.9
     - 70.5 / 53.1
     - +0.7 / -1.9
     - +7.1; 71,854 and 7,369
   * - AB
     - Z, tree skew bound 30 ps, setup margin 10 and 20 ps
     - 548.8 and 546.1
     - 73.0 / 51.2 and 79.7 / 61.4
     - +3.3 / -1.2 and +2.7 / -1.4
     - +2.3 and -3.7
   * - AC
     - Z, setup margin 15 ps on the extracted routes; or 20 ps at global route only
     - 554.1
     - 57.7 / 42.6
     - 0.0 / -2.4
     - +0.9 (no change: the repair found no move that paid); -0.2
   * - AD
     - gate copies by halving to at most 256 registers (bound 40 and 30 ps, margin 20), or columns split above 256
       (margin 20 and 10)
     - 563.2, 569.9; -, 549.9
     - 69.4 / 52.5, 58.9 / 55.7; -, 82.7 / 66.2
     - -5.2 / -3.7, -1.5 / -5.3; -, +1.1 / -3.9
     - -27.4, +26.0; router short, +23.4
   * - AE
     - T, the line gate stays beside its enable logic
     - 548.3
     - 66.7 / 57.8
     - -0.5 / +1.0
     - +29.4; 76,346 and 9,924. Taken

In the slice, BUFx16f and BUFx24 at the upper levels took the tree from 6 levels to 5 and its insertion from the
pin from 292.1 to 309.3 ps to 240.8 to 262.2 ps (flat, SS). Its delay cells rose from 1,405 to 1,495: the memory
inputs took 667 against 607, and registers in one unit 57 against 23, while scan paths took 487 against 509. On
the faster tree the register files are clocked up to 33 ps after the registers that write them (29.6 ps of hold
short at FF before repair, against 18.0 ps). Runs O, P and Q tried to clock the register files earlier against
their writers, by latency targets of the tree builder either way or by hanging them on their writers' leaves.
The builder met the targets by delaying the rest of the tree, 22 to 70 ps in all, and the shared leaf drove the
memories over an unbuffered wire. The slice keeps run N, and ``tb/pending`` lists the miss.

At the top, the larger buffers (run R) took 88 ps off the mean insertion, but the top's registers then ended
8.1 ps after the mean over both levels, and the latest of them still hung behind clock gates that stood beside
their enable logic, up to 190 um from their registers. Moving every gate to the centre of its registers (run S,
then T without the port offsets) met the three clock targets with room: skew 53.4 ps at SS. But sign-off then
failed setup by 0.21 ps from a tag table bank to the line gate's enable, which crossed 190 um of the strip to the
gate's new place. That enable is the only one in the fan-out of a memory's read data.

Copies of the gates (runs U, V, Y), a different place for the line gate (run X) and larger setup margins (runs
AA to AC) each met some targets and missed others. Run Y's copies, one for each column of registers a slice pitch
wide, also met the clock targets, once the last step of setup repair at global route was left out (run Z): that
step had added 9,000 buffers (4.2% of the area) and left the worst slack 1.1 ps lower. Run Z then read +0.9 ps in
the flow at a register path of the ring writer (the flush of 64 ring flags through 17 levels of logic), which
neither a setup margin on the extracted routes nor one at global route improved. A margin of 20 ps in the earlier
stages did (run AA), but the routed skew of that run was 70.5 ps. The routed skew moves by more than the trees
differ: runs Z and AA build the same kind of tree and read 57.7 and 70.5 ps, and in every run over the aim the
latest registers sat behind a gate, or a copy, whose registers spread over a whole slice pitch or the strip.

Run AE keeps run T and leaves the line gate beside its enable logic, found by query as the gate whose enable lies
in the fan-out of a memory output. Sign-off's slack check on it read +27.4 ps of setup and +3.5 ps of hold. Its
mean insertion, 548.3 ps, and the top's mean, 0.5 ps before the mean over both levels at SS and 1.0 ps after it at
FF, meet their targets; its skew, 66.7 ps at SS and 57.8 ps at FF, misses the aims by 1.7 and 2.8 ps. The 512
registers behind the spread gate, which run along the whole strip, end 23.7 ps after the slices' span.

Run R's route also ended a repair round with one short between two long data nets on M6, and extraction stopped.
The router now lays the nets of any violation again, up to four more times, which closed it; run AD's first trial
still left a short after three calls. The flow repeats exactly at a fixed thread count: run T rebuilt from the
committed scripts gave the same DEF, and so did the release run against run AE.

Release 1.2
-----------

``make signoff`` from a clean clone of bb93219, with an empty build folder, took 76 minutes and gave SIGNOFF PASS
at both levels. The layout is that of run AE: the routed DEF of the top equals the trial's byte for byte. Two of
the 16 own steps failed, both on this release's targets and neither on the specification's limits.

.. code-block:: text

   --- slice to GDS and views: pass (34 s)
   --- top to GDS: pass (259 s)
   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          28.5        0.0       8.8       0.0
   func   ff         188.9        0.0       5.4       0.0
   shift  ss        4578.5        0.0       8.8       0.0
   shift  ff        4738.9        0.0       5.4       0.0
   flat_timing PASS
   func   ss     skew, specification limit       66.7  at most   100.0  pass
   func   ss     skew, target                    66.7  at most    65.0  FAIL
   func   ss     mean of crb_top against all     -0.5  within      5.0  pass
   func   ss     mean insertion                 548.3  at most   560.0  pass
   func   ff     skew, specification limit       57.8  at most   100.0  pass
   func   ff     skew, target                    57.8  at most    55.0  FAIL
   func   ff     mean of crb_top against all      1.0  within      5.0  pass
   pass crb_top delay cells: 9924 (at most 11479)
   pass crb_top placed cells: 76346 (at most 76812)
   FAIL crb_slice delay cells: 1495 (at most 1405)
   pass crb_slice placed cells: 23773 (at most 23787)
   FAIL crb_top power_mw: 392.96 (below 392.5)
   pass crb_top drop/VDD: 2.4089 (at most 2.41)
   FAIL crb_top drop/VSS: 2.3244 (at most 2.32)
   pass crb_top setup_slack_func_SS_ns: 0.027436 (at least 0.014583)
   census targets: FAIL, 5 of 8 met
   14 passed, 2 failed

Sign-off read the slice at setup +79.8 ps (SS) and hold +12.8 ps (FF), 81.0 mW and a drop of 0.31% (VDD) and
0.29% (VSS), and the top at setup +27.4 ps (SS), hold +3.5 ps (FF), skew 61.3 ps at its own registers, 392.96 mW
and a drop of 2.4089% and 2.3244%. Against release 1.1 the top's clock tree takes 0.37 mW less and its
combinational logic 0.89 mW more: setup repair rebuilt 1,371 cells (601 in release 1.1) and placed 10,276 repair
buffers (9,262). The worst VSS drop stands at the same ring context memory in the west column, 16.3 mV against
16.2 mV. Five layouts of this release's trees read the top's own share at 68.81 to 69.35 mW against release 1.1's
68.43 mW (section Power and drop of other trials). No run aimed at the drop. The top's
testbench, coverage and mutant figures equal release 1.1's.

.. list-table:: Targets of the job in the release run
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - mean clock arrival at the top's own registers against the mean over both levels, flat
     - 15.4 ps early at SS, 9.9 ps at FF
     - 0.5 ps early at SS, 1.0 ps late at FF
     - within 5 ps: met
   * - flat skew over every register and memory of both levels
     - 86.8 ps at SS, 67.1 ps at FF
     - 66.7 ps at SS, 57.8 ps at FF
     - at most 65 and 55 ps: missed
   * - mean insertion, flat, SS
     - 636.5 ps
     - 548.3 ps
     - at most 560 ps: met
   * - port offsets in the flow's repair
     - setup 16 ps, hold 10 ps
     - none
     - none: met
   * - delay cells and placed cells at the top
     - 11,479 and 76,812
     - 9,924 and 76,346
     - no more: met
   * - delay cells and placed cells in the slice
     - 1,405 and 23,787
     - 1,495 and 23,773
     - no more: delay cells missed
   * - the top's setup slack in sign-off, SS
     - +14.6 ps
     - +27.4 ps
     - at least +14.6 ps: met
   * - the top's power in sign-off
     - 392.46 mW
     - 392.96 mW
     - lower: missed
   * - the top's static drop, VDD / VSS
     - 2.4086% / 2.3160%
     - 2.4089% / 2.3244%
     - at most 2.41% / 2.32%: VSS missed

Hold cells by class
~~~~~~~~~~~~~~~~~~~

Both censuses read the global route stage's database before hold repair with global-route parasitics, and count
the delay cells in the routed database.

.. list-table:: Hold endpoints under the 20 ps margin before repair, and all delay cells, by class
   :header-rows: 1

   * - class
     - endpoints, 1.1
     - delay cells, 1.1
     - endpoints, 1.2
     - delay cells, 1.2
   * - ``crb_top``: scan shift paths and lockup latches
     - 3,473
     - 3,990
     - 3,107
     - 3,413
   * - registers in one unit
     - 2,287
     - 3,984
     - 2,775
     - 2,997
   * - registers across units
     - 0
     - 0
     - 9
     - 33
   * - slice output pins to registers
     - 71
     - 74
     - 1,073
     - 1,436
   * - input ports
     - 1,156
     - 2,824
     - 735
     - 1,428
   * - output ports
     - 4
     - 290
     - 226
     - 368
   * - memory inputs
     - 161
     - 317
     - 141
     - 249
   * - total
     - 7,152
     - 11,479
     - 8,066
     - 9,924
   * - ``crb_slice``: scan shift paths and lockup latches
     - 520
     - 509
     - 498
     - 487
   * - memory inputs
     - 609
     - 607
     - 489
     - 667
   * - registers in one unit and across units
     - 30
     - 25
     - 64
     - 60
   * - input ports
     - 255
     - 264
     - 283
     - 281
   * - total
     - 1,414
     - 1,405
     - 1,334
     - 1,495

The shorter tree halved the input ports' delay cells at the top, since the 5% derate acts on the whole insertion
of a port path. The top's registers now meet the slices' mean instead of leading it by 15 to 20 ps, so the paths
from slice outputs to the top's registers, which held with room in release 1.1, took 1,436 delay cells. The output
ports took 368 against 290.

Power and drop of other trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only power,ir`` on runs Z and AA stopped with an error: "the parasitics do not fit the layout (net
u_merge.g_queue\[4\].u_gate.u_icg_2 not found)". The net is one of the gate copies that those runs add by script,
and the check could not match it between the layout and the parasitics. The cause was not traced further; a flow
that copies gates must first pass this check, and no copy reached the release.

The same check on the release layout and on four other layouts of this release's trees, in folders without the
slice's own sign-off run, counts each slice by its timing view alone, so it reads the top's own share. Release
1.1's share, from its release run, was 68.43 mW (392.46 mW less four slices of 81.01 mW), and the target of
392.5 mW allows 68.43 mW with release 1.2's slices.

.. list-table:: The top's own power on layouts of release 1.2's trees (sign-off power check)
   :header-rows: 1

   * - layout
     - the top's share (mW)
   * - run R: larger buffers, gates where the placer left them
     - 69.35
   * - run T: every gate at the centre of its registers
     - 68.94
   * - run X: the line gate at the register nearest its enable driver
     - 68.89
   * - release (run AE): the line gate beside its enable logic
     - 68.89
   * - AE with a setup margin of 5 ps in the stages before routing (flow setup -5.8 ps)
     - 68.81

Moving the gates to their registers saved 0.46 mW against run R, and a smaller setup margin 0.08 mW, which left
setup short. No layout of the new trees reached release 1.1's 68.43 mW. The drop in those folders (2.31 to 2.32%
on both rails in every run) leaves out the slices' currents and is not comparable with the release run's.

What was not run
~~~~~~~~~~~~~~~~

- No trial aimed at the top's VSS drop, and the drop of the trial layouts was not read with the slices' currents.
- ``rel_ready``'s tighter budget before routing was kept from release 1.1 and not tried without.
- A trunk built by script, with its own buffers placed along the strip, was not tried: the tree builder's trunk
  reached the slice pins in 5 levels, one over the floorplan's least (the plan, section Clock tree).
- The DRC deck ran on sampled windows, as in every earlier release run.
