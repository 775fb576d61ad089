Gated register file clocks, and release 1.3
===========================================

Release 1.2 (cc2aaaa) drew 377.74 mW in the top's sign-off power check, of which 324.07 mW was the four slices'
own runs at 81.02 mW each. Its largest part was the register files' clock pins, which the kit's Liberty charges
1.345 pJ on every edge whether the port is enabled or not. This record covers where the power went, the gates that
now clock each register file port and each tag table bank only when enabled, the trials of the slice's tree around
them, the candidate run of 6b25dc7 and the release run of 728cb57.

.. image:: 16_release_top.png
   :width: 600

Where the power went
--------------------

We split sign-off's power check by group with ``scripts/power/groups.py``. A memory's clock pin power is its
Liberty clock-pin energy times the pin's activity from the check's own activity file, and the rest of a memory's
power, with the analysis power that sign-off adds to each memory, is counted apart. The release 1.2 figures come
from the power check alone (``signoff run ... --only power``) on a clean rebuild of cc2aaaa, which read 81.018 mW
for the slice and 53.671 mW for the top's own cells, exactly the release's figures. Such a run charges the slices
nothing, so their own runs are added back.

.. list-table:: Power by group, release 1.2 (cc2aaaa) against release 1.3 (6b25dc7), mW
   :header-rows: 1

   * - group
     - slice, 1.2
     - slice, 1.3
     - top's own, 1.2
     - top's own, 1.3
   * - memory clock pins
     - 53.800
     - 10.237
     - 5.670
     - 1.623
   * - memories' other pins and analysis power
     - 18.510
     - 18.517
     - 8.522
     - 8.522
   * - clock tree (buffers and clock gates)
     - 2.080
     - 1.959
     - 7.907
     - 8.804
   * - registers
     - 3.829
     - 3.825
     - 17.608
     - 17.527
   * - other logic
     - 1.495
     - 1.472
     - 12.911
     - 12.937
   * - leakage
     - 1.304
     - 1.303
     - 1.053
     - 1.037
   * - total
     - 81.018
     - 37.312
     - 53.671
     - 50.450

The block's figure is the top's own share plus four slices: 53.671 + 4 x 81.018 = 377.742 mW before and
50.450 + 4 x 37.312 = 199.70 mW after.

Each memory port's enable rate over the power window, from the same activity files, is below. The slice's own
sign-off runs its own workload, in which each reorder port is enabled in 23.2% of cycles, while inside the top each
slice takes about a quarter of the beats.

.. list-table:: Enable rates on the sustained workload (both runs alike)
   :header-rows: 1

   * - port
     - slice's own run
     - in the top (slices 0 to 3)
   * - reorder data, read and write (8 each)
     - 23.21%
     - 24.93 to 25.10%
   * - arrival bitmap, write
     - 8.17%
     - 8.79 to 8.98%
   * - arrival bitmap read, descriptor state read and write
     - 0.36%
     - 0.39%
   * - tag table banks 0 and 1
     - 
     - 24.99%, 24.58%
   * - ring context (3), combining lines (2)
     - 
     - 2.74%, 0.74% and 1.80% (gated since release 1.2)

Derivation against the result
-----------------------------

The plan (section Memories) derives the power expected with every port clocked only when enabled: each gated pin
keeps its energy times its enable rate, each gate adds its own clock-pin energy and a buffer behind it, and the
clock net to the memory pin now switches at the enable rate. ``groups.py expect`` applies this to release 1.2's
power checks.

.. list-table:: Expected against signed off, mW
   :header-rows: 1

   * - figure
     - expected
     - release 1.3
     - gap
   * - slice, own sign-off
     - 37.331
     - 37.312
     - -0.05%
   * - top's own share
     - 49.615
     - 50.450
     - +1.7%
   * - block, in the top's sign-off
     - 198.938
     - 199.700
     - +0.4%

No gap exceeds 10%. The top's own share came out 0.84 mW over the estimate, and its clock tree group alone rose by
0.90 mW, since the top's tree was built again around the new slice views and holds more buffers than release 1.2's.

The change
----------

Each register file's read and write clocks pass through a gate of their own in the wrapper (commit 85f5166), and
each tag table bank's through one (e3a1f54), with scan enable as the test enable. The enables all come from
registers or one level of logic after them, and the tightest, the descriptor unit's ``fetch``, is not among the
slice's worst paths. The same commit removes the registers that only loaded a constant, which the cell census had
listed (104ee7f): the two low bits of the read header's fourth dword, now constant outputs ``rq_rd_hdr[97:96]``
under the specification's read request format, and the tag table entry's spare bits. The placement script puts each
gate beside its macro's clock pin (a63ea1e). The memory clock gate check drives all five gated wrappers and passes,
and fails on copies whose gates are held open.

Trials of the slice's tree
--------------------------

Each gate sits at stage 5 of the slice's tree with a BUFx24 behind it, one stage more than a free memory pin had,
and the builder then delays the registers to match. The trials ran the whole flow at both levels.

.. list-table:: Slice tree trials, each on the gated RTL
   :header-rows: 1

   * - run
     - change
     - slice setup / hold (ps)
     - top setup / hold (ps)
     - flat skew SS / FF, insertion (ps)
     - result
   * - AL
     - tree bound of 30 ps, as in release 1.2
     - +80.3 / not recorded (flow)
     - +15.8 / +1.7 (sign-off)
     - 81.2 / 61.5, 563.2
     - top setup under +25, skew over 79.0
   * - AM
     - tree bound of 20 ps (4dcfaf0)
     - +74.5 / +8.2 (sign-off)
     - +27.3 / +5.6 (sign-off)
     - 69.7 / 60.5, 572.0
     - kept, the release
   * - AN
     - AM with the gates sized to ICGx5 and the buffer behind each removed
     - +59.3 / -82.9 at the tree stage (flow)
     - not run
     - tree latency 284.2 to 302.6 in the slice
     - dropped

AL's registers inside the slice spread from 250.2 to 278.6 ps at SS, and the top's setup path from ``rel_ready`` to
the merge's output registers fell to +15.8 ps. With the tighter bound of AM they spread from 266.9 to 289.6 ps. In
AN the slew on each gated net rose to 149 to 290 ps without the buffer, and the builder answered with the same
latency and a hold miss of 82.9 ps at the tree stage.

The slice's tree in the release run, at SS, from the block's clock pin (``make clock-tables``):

.. code-block:: text

   crb_slice, block pin to register files: 40 sinks, insertion min/mean/max 271.2 279.3 285.5 ps, buffer levels 5 to 5
     5          40    1.1    3.1    5.7   33.3   36.0   38.9  ICGx1 20, ICGx2 20
     6          40    0.2    0.2    0.3   43.3   46.9   51.1  BUFx24 40
   crb_slice, block pin to registers: 25196 sinks, insertion min/mean/max 266.9 276.7 289.6 ps, buffer levels 4 to 6

The register files are clocked within the registers' span, so their inputs took 638 delay cells (527 for hold,
111 on endpoints that met the margin before repair) against release 1.2's 667, and the worst memory input before
repair read -26.3 ps at FF against -29.6 ps.

Candidate run of 6b25dc7
------------------------

``make signoff`` from a clean clone of 6b25dc7 rebuilt both levels (95 minutes) and gave SIGNOFF PASS at both, with
16 of its 19 own steps passing:

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=199.7 period_ns=1 setup_slack_ns=0.027276 hold_slack_ns=0.005563 ...
   --- memory clock gates: pass (0 s)
   --- release targets: pass (0 s)
   failed: clock skew
   failed: clock skew against release 1.2
   failed: census targets
   16 passed, 3 failed

.. list-table:: Release 1.2 against release 1.3 (release runs of cc2aaaa and 728cb57)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - target
   * - block power in the top's sign-off
     - 377.74 mW
     - 199.70 mW
     - at most 290
   * - slice power in its own sign-off
     - 81.02 mW
     - 37.31 mW
     - at most 60
   * - top's drop, VDD / VSS
     - 2.4086% / 1.481%
     - 1.1119% / 0.9487%
     - no higher
   * - slice's drop, VDD / VSS
     - 0.3057% / 0.2899%
     - 0.1511% / 0.1360%
     - no higher
   * - setup slack at SS, top / slice
     - +31.3 / +79.8 ps
     - +27.3 / +74.5 ps
     - at least +25 / +60
   * - hold slack at FF, top / slice
     - +6.8 / +12.8 ps
     - +5.6 / +8.2 ps
     - met
   * - delay cells / placed cells, top
     - 10,433 / 74,833
     - 9,734 / 74,684
     - no more
   * - delay cells / placed cells, slice
     - 1,495 / 23,773
     - 1,485 / 23,709
     - no more / 23,793
   * - flat skew SS / FF
     - 79.0 / 67.4 ps
     - 69.7 / 60.5 ps
     - no higher
   * - mean insertion, SS
     - 562.0 ps
     - 572.0 ps
     - no higher (missed)
   * - throughput in / out, latency
     - 64 / 64 bytes a cycle, 15
     - 64 / 64 bytes a cycle, 15
     - unchanged

Flat timing across both levels met at both corners in both modes:

.. code-block:: text

   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          24.2        0.0      26.9       0.0
   func   ff         181.3        0.0       8.0       0.0
   shift  ss        4441.5        0.0      26.9       0.0
   shift  ff        4663.4        0.0       8.0       0.0

.. list-table:: Worst paths in sign-off, mode func
   :header-rows: 1

   * - level, corner, check
     - from
     - to
     - slack (ps)
   * - top, SS, setup
     - ``rel_ready``
     - ``u_merge.out_data_n[369]``
     - +27.3
   * - top, SS, hold
     - ``cpl_data[215]``
     - ``u_read_path.u_cpl_steer.pin_data[215]``
     - +30.7
   * - top, FF, setup
     - ``rel_ready``
     - ``u_merge.out_keep_n[52]``
     - +178.1
   * - top, FF, hold
     - ``u_cpl_steer.spread_data[138]``
     - ``u_cpl_steer.line_data[138]``
     - +5.6
   * - slice, SS, setup
     - ``cw_wr_data[113]``
     - ``u_write.mem_write_data[113]``
     - +74.5
   * - slice, SS, hold
     - ``ce_ready``
     - ``u_desc.entry_return``
     - +17.7
   * - slice, FF, setup
     - ``cw_wr_data[363]``
     - ``u_write.mem_write_data[363]``
     - +201.2
   * - slice, FF, hold
     - ``u_write.mem_write_data[197]``
     - reorder memory 3, ``wdata_in``
     - +8.2

The drop fell with the power: the top's worst VDD point had been over slice 3, whose current halved.

What failed or went unchecked
-----------------------------

- Clock skew. The mean insertion at SS reads 572.0 ps against release 1.2's 562.0 ps, because the gate and its
  buffer add a stage on each memory branch and the builder delays the slice's registers to match (inside the slice
  the registers' mean rose from 264.5 ps in AL to 276.7 ps). AL (563.2 ps), AM and AN are the three attempts, and
  AM is the best signed-off layout. The top's registers sit 5.8 ps above the mean of all at SS against an aim of
  5 ps, and release 1.2's aims of 65 and 55 ps of skew and 560 ps of insertion stay missed.
- The step "clock skew against release 1.2" of 6b25dc7 passed the check only its SS skew target, since a comma
  inside the make call split the argument, and insertion was held to 560 ps. Commit 337302d passes all three. Run
  on the release build, the corrected step passes SS skew (69.7 against 79.0 ps) and FF skew (60.5 against
  67.4 ps) and fails insertion (572.0 against 562.0 ps), so its verdict is unchanged.
- Census targets. The slice holds 1,485 delay cells against release 1.1's 1,405, and the top still has 20 registers
  that only hold a constant: tag bit 8 in the splitter, the tag pool and the tag table, which the 256 tags never
  set although the fields are 9 bits wide, the tag pool's bank bit, and status bit 3 of the configuration unit.
  Removing them changes those units' RTL, which no layout run of this release has tried.
- The four-state reset check ran on the RTL only in this run. Its run on the routed netlists joined ``make signoff``
  at 3f2782c.

Release run of 728cb57
----------------------

The design review of the change (cases RG-1 to RG-6) found that the tag table's locked unit bench, which connects
the table by its port names, no longer built once the banks' gates took scan enable. ``make signoff`` does not run
the unit benches, so the candidate run did not show it. Commit c760c6b gives the table's ``scan_en`` a default of 0
where it is left unconnected, which changes no connection in the block, and the unit benches pass again but the tag
pool's listed miss. ``make signoff`` from a clean clone of 728cb57 then gave the same layout and figures as the
candidate, with the corrected skew step and the four-state reset check on the routed netlists among its 20 steps:

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --- four-state reset, routed netlists: pass (4 s)
   func   ss     skew, target                    69.7  at most    79.0  pass
   func   ss     mean insertion                 572.0  at most   562.0  FAIL
   func   ff     skew, target                    60.5  at most    67.4  pass
   --- release targets: pass (0 s)
   17 passed, 3 failed

Both levels' routed DEFs are byte for byte those of the candidate run, and ``runs/signoff.csv`` holds the same
figures. The run took 91 minutes. ``make handoff`` and ``make check-handoff`` in its clone passed, and CI passed on
728cb57 (10 passed, 0 failed, 19 minutes, empty ``HOME``).
