Release: RTL freeze and make signoff from a clean checkout
==========================================================

We ran ``make signoff`` in a fresh clone of 8b9d0b5 with an empty build folder. It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the slice and then on the top, each with ``--record``, and then the
project's own checks. The whole run took 114 minutes, 8 of them in layout.

.. image:: 10_release_top.png
   :width: 600

What changed since run 09
-------------------------

* The slice's M5 straps over its register files are 0.12 um wide at a 0.864 um pitch instead of 0.216 um at
  1.35 um (8a58012). At 0.216 um the kit's wide via rule drew the vias onto the memories' M4 rails as tall as the
  rails, 0.096 um, which M4.W.3 forbids. The vias are now one track tall.
* The top's flow repairs slew and capacitance after the final global route and again on the extracted wires, for
  the nets within 10% of a limit, with ``scan_en`` free and every other net held (8b9d0b5).
* RTL: the self-checks wait until ``rst`` has been high on eight edges (44d6fb7), and a line's credit reaches the
  read scheduler three cycles sooner (b368e7b). RTL freeze is at b368e7b.
* Bench: the workload's host returns reads 368 to 431 cycles after their post, as the specification states
  (4b689f8).

Slice
-----

SIGNOFF PASS with 28 checks passing (frozen, antenna, rebuilt, levels, faults and record not applicable).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 702 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +64.4 ps at SS, hold +37.4 ps at SS and +18.4 ps at FF. The static drop is 0.31% on VDD and 0.29% on
VSS against the slice's 0.5% share (0.27% and 0.25% with the wider straps of run 07). The deck ran on 36 of the
slice's 112 windows. Before this run, two runs of the deck alone on the same grid (``--only drc`` with the
default draw and ``--seed 2``) found no marker beyond the stock rules.

Top, run A
----------

SIGNOFF FAIL on 8b9d0b5, with 27 checks passing. The only failures were the two rows of ``tb/pending`` under which
nothing failed any more: ``crb_top:drc:rule/M4.W.3`` and ``crb_top:electrical:slew/*``.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1291 s
           fail pending/slew/*: nothing fails under the pending row crb_top:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 1296 s
   PASS  ir           2 of 2 items passed, 2696 s
   PASS  gatesim      24 of 24 items passed, 2999 s
   FAIL  drc          3 of 4 items passed, 5224 s
           fail pending/rule/M4.W.3: nothing fails under the pending row crb_top:drc:rule/M4.W.3: remove the row
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL crb_top (not signed off): 27 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 216 of the top's 1,080 windows, the slices' register files among them, and found no marker of
M4.W.3 or any other rule that stock blocks do not break. The worst slew is 0.2719 ns at SS (``rebuffer13627/A``)
against 0.32 ns. The gate-level runs pass on both netlists from every start. Both rows were removed (9125d64,
a8b9f8a).

.. list-table:: Top sign-off figures
   :header-rows: 1

   * - Figure
     - Run 09, run B
     - Run A
   * - setup slack, func SS (ps)
     - +27.8
     - +12.9
   * - hold slack, func SS / FF (ps)
     - +31.2 / +8.3
     - +25.6 / +12.6
   * - clock skew (ps)
     - 81.1
     - 53.9
   * - static drop, VDD / VSS (%)
     - 2.41 / 2.31
     - 2.40 / 2.33
   * - slew misses at SS
     - 12
     - 0
   * - M4.W.3 markers
     - 346
     - 0
   * - synthesized cells, placed cells
     - 52,519, 92,082
     - 52,102, 92,472
   * - cell area (um2), utilisation (%)
     - 13,502, 62.8
     - 13,642, 62.9
   * - power (mW)
     - 390.0
     - 390.4
   * - router violations
     - 0
     - 0

The worst setup path runs from the tag table's read data to the enable of the clock gate ``u_line_gate`` in the
completion steering (+12.9 ps), a clock gating check.

Top, run B
----------

With both rows removed we ran the top's sign-off command again on the same build, from a clone of a8b9f8a, whose
bench also holds the new tests for the surviving mutants, with ``signoff run signoff/crb_top.toml -j 4 --record``.
It took 88 minutes.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 828 s
   PASS  slack        36 of 36 items passed, 838 s
   PASS  ir           2 of 2 items passed, 2618 s
   PASS  gatesim      24 of 24 items passed, 3329 s
   PASS  mutants      2 of 2 items passed, 5023 s
   PASS  drc          3 of 3 items passed, 5218 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals run A's, since the layout is the same. The mutant check caught 30 of 30 and 19 of 20 with the
new bench, against 29 of 30 and 16 of 20 in run A. The slice's PASS of this release run is the one that the levels
check found. The slice's own run used the bench of 8b9d0b5; the bench of a8b9f8a passes the slice's bench,
coverage and mutant checks in runs of their own (the testbench notes, section Results).

Whole run of 0631a05
--------------------

We ran ``make signoff`` once more from a fresh clone of 0631a05, with an empty build folder and the rows removed.
Every layout stage gave the same figures as in the release run, and both levels passed, with every own check. It
took 112 minutes.

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --- slice sign-off: pass (568 s)
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --- top sign-off: pass (5421 s)
   --- flat timing: pass (47 s)
   --- clock skew: pass (25 s)
   14 passed, 0 failed

Its figures in ``runs/signoff.csv`` equal those of the release run.

Own checks
----------

Every own check passed on the layout of this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``reset-x``)
     - PASS
   * - tag census (``tag-count``)
     - PASS, 256 tags in flight
   * - south pins
     - PASS, 2,051 pins on the south edge as listed
   * - slice row and channels
     - PASS, origins at x = 72.000, 168.048, 264.096, 360.144 um, y = 92.880 um, channels 11.952 um
   * - slice utilization (placed slice)
     - PASS, 55.8% against 54% within 3 points
   * - SLVT share
     - PASS, top 7.8% of 92,101 cells, slice 0.1% of 27,075
   * - scan shift, slice
     - PASS, 16 chains of 393 or 394 flops, 6,300 of 6,300
   * - scan shift, top
     - PASS, 16 chains of 2,784 to 2,790 flops through the four slices, 5 lockup latches each, 44,603 of 44,603
   * - flat timing
     - PASS, see below
   * - clock skew
     - PASS, 64.1 ps at SS and 48.5 ps at FF, limit 100 ps

.. code-block:: text

   mode   corner  setup WS  setup TNS   hold WS  hold TNS  (ps)
   func   ss          15.4        0.0      28.6       0.0
   func   ff         186.9        0.0      11.1       0.0
   shift  ss        4477.9        0.0      28.6       0.0
   shift  ff        4703.6        0.0      11.1       0.0

Not checked
-----------

* The deck samples windows: 36 of 112 in the slice and 216 of 1,080 at the top in these runs.
* The workload's figure of 64.00 bytes per cycle holds at seed 1, the seed that sign-off runs. Seeds 2 to 5 give
  63.96 to 63.99 (open item ``workload_seeds``).
* The register files and the top's memories have typical timing views only, so every timing figure that rests on
  them is an estimate.
