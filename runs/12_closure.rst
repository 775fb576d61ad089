Closure: throughput at every seed, the post rate, and release 1.0
==================================================================

The release run of 0631a05 passed sign-off at both levels, but its throughput figure came from one seed printed to
two decimals. This record covers the runs that judged the throughput at full precision over five seeds, the RTL
change that followed, the top's layout with that change, further DRC draws, the hand-off run and the release run of
1c4c3ba, which is release 1.0.

.. image:: 12_release_top.png
   :width: 600

Throughput at five seeds
------------------------

The ``workload`` run now plays five workloads from cold starts at its seed and the four after it, prints each rate
to four decimals with the window's idle completion cycles, and reports the worst (bench of 17dae4b). On the frozen
RTL the worst window was seed 2, with 12 idle completion cycles.

.. code-block:: text

   NOTE workload seed 2: window cycles 24732 to 42619, cpl 63.9571, rel 64.0000 bytes per cycle
   NOTE workload seed 2: 12 cycles without a completion beat, by 5000 cycles: 2 10 0 0
   FIGURE cpl_bytes_per_cycle 63.9571

Runs four and sixteen times longer gave 0 to 14 and 6 to 21 idle cycles a window, so the idle cycles did not grow
with the length of the run. A bench copy that also counted the lines that had arrived and were not yet released
found that count fixed within 3,000 cycles of each cold start, at a level that varied by seed (79 lines at seed 4,
with no idle cycle afterwards, and 92 at seed 5), and falling by one with each idle completion cycle. At full link
load ``rel_`` is no faster than ``cpl_``, so only an idle completion cycle drains that queue.

Two bench copies located the cause. Answering reads 10, 20, 40 or 60 cycles sooner, which shortens every line's
hold by more than all the segments that the design sets, still lost 5 to 32 cycles over seeds 1 to 5. Letting the
host take a read header only every fourth to seventh cycle lost none. The queue comes from the cold start's first
wave: at the header rate the scheduler posted all 512 lines in about 64 cycles, and they came back over about 500
cycles far out of their posting order.

The scheduler now waits ``ceil(L/2)`` cycles after taking a read of ``L`` lines (a692718). This is the one RTL
change after the freeze, and it adds two registers to the splitter. A review of the rule found three statements of
the specification to correct and no fault in the rule (case SP-10 in the design review).

.. list-table:: Worst window of five, seeds 1 to 5 (bench of 17dae4b)
   :header-rows: 1

   * - RTL
     - descriptors a workload
     - ``cpl_`` bytes per cycle
     - idle completion cycles by seed
   * - frozen (b368e7b)
     - 320
     - 63.9571
     - 0, 12, 4, 3, 5
   * - frozen
     - 1,280
     - 63.9887
     - 12, 1, 14, 0, 11
   * - frozen
     - 5,120
     - 63.9959
     - 9, 11, 6, 21, 17
   * - paced (a692718)
     - 320, 1,280 and 5,120
     - 64.0000
     - 0 at every seed

With the pacing, seeds 6 to 15 also give 64.0000 with no idle cycle. The rate at 64-byte reads, which the pacing
does not slow, is 39.59 bytes per cycle on ``cpl_`` (``tags`` run, bench of 1a9c272).

The top with the paced splitter
-------------------------------

The first ``make signoff`` of the paced RTL (96dbc6c) rebuilt the slice identically and routed the top with a
setup miss of 16.5 ps at the flow's final report, on one endpoint. We stopped that run before the top's sign-off.

.. code-block:: text

   Startpoint: u_read_path.u_tag_table.g_bank[1].u_bank.u_macro
   Endpoint: u_read_path.u_cpl_steer.u_line_gate.u_icg
                          -116.66 1127.00   library setup time
                                  -16.51   slack (VIOLATED)

It is the same path as in the release run of 0631a05 (+12.9 ps there), from the tag table's read data to the
enable of the clock gate of the completion steering's line registers. The tree builder had sized that gate to
ICGx8DC, whose enable setup is about 107 ps at SS against about 58 ps for ICGx1 to ICGx5 (65 ps in the earlier
layout, where the gate stayed ICGx2). The top's layout now keeps its clock gates off the DC variants (1c4c3ba).

.. list-table:: Top layout, flow's reports
   :header-rows: 1

   * - stage
     - 96dbc6c, setup WNS / TNS (ps)
     - 1c4c3ba, setup WNS / TNS (ps)
   * - placement
     - -83.0 / -4,227
     - -160.8 / -52,876
   * - clock tree
     - -58.2 / -2,404
     - -17.4 / -1,629
   * - global route
     - -24.5 / -998
     - +11.5 / 0
   * - final
     - -16.5 / -16.5 (hold +10.1)
     - +32.8 / 0 (hold +9.6)

A run of the sign-off command's ``slack``, ``electrical`` and ``clocks`` checks on that layout passed, with setup
+35.4 ps and hold +13.5 ps.

DRC draws
---------

The deck runs on a sample of windows, and ``--seed`` draws others. Each draw below ran on its own with
``signoff run ... --only drc --seed N`` and its own output folder.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - seeds
     - windows a draw
     - result
   * - ``crb_slice``
     - release layout (unchanged since 0631a05)
     - 2, 3, 4
     - 36 of 135
     - no marker beyond the stock rules in any draw
   * - ``crb_top``
     - release layout of 1c4c3ba
     - 2, 3
     - 216 of 1,080
     - no marker beyond the stock rules in either draw (236,946 and 234,057 markers in the 14 stock rules)

With the release run's own draw, the slice's four draws took 92 distinct windows of 135, and the top's three took
about 379 of 1,080 (counted by distinct window files). Two earlier draws at the top, on the layout of 0631a05, were stopped at about half of their windows when the
RTL change made that layout obsolete, and are not counted.

Hand-off run
------------

``make handoff`` and ``make check-handoff`` ran in the release run's clone of 1c4c3ba once ``make signoff`` had
ended, on its build, so no layout stage ran again. The folder holds 29 files, and its manifest names 1c4c3ba with a
clean tree. Every read-back passed. An earlier run in a fresh clone of 1cc7714, on a copy of a build of the same
layout, gave the same figures.

.. code-block:: text

   handoff_lef crb_top: SIZE 449.28 x 236.79 um, 2321 signal pins and 2 supply pins, 2321 netlist ports, 2051 listed south pins
   handoff_lef crb_slice: SIZE 84.096 x 142.83 um, 1217 signal pins and 2 supply pins, 1217 netlist ports, 0 listed south pins
   handoff_liberty crb_top PASS
   handoff_gds crb_slice: 4 instances at (72, 92.88), (168.048, 92.88), (264.096, 92.88), (360.144, 92.88)
   flat timing: func ss setup 26.5 hold 18.4, func ff hold 9.6, shift ss setup 4486.1 (ps)

Release run
-----------

We ran ``make signoff`` in a fresh clone of 1c4c3ba with an empty build folder. It rebuilt both levels from the RTL
to GDS, ran the sign-off command on each level with ``--record`` and then the project's own checks, in 116 minutes.
Both levels passed, and so did every own check.

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 3330 s
   PASS  mutants      2 of 2 items passed, 5068 s
   PASS  drc          3 of 3 items passed, 5378 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --- flat timing: pass (44 s)
   --- clock skew: pass (21 s)
   14 passed, 0 failed

The slice's layout is identical to that of 0631a05, and so are its figures. The top's goals now include the
locked die area (106,385.0 um2 within 106,380 to 106,390) and the workload's worst of five seeds.

.. list-table:: Top, release of 0631a05 against release 1.0
   :header-rows: 1

   * - figure
     - 0631a05
     - 1c4c3ba
   * - setup slack, func SS (ps)
     - +12.9
     - +35.4
   * - hold slack, func SS / FF (ps)
     - +25.6 / +12.6
     - +23.2 / +13.5
   * - clock skew, sign-off (ps)
     - 53.9
     - 73.1
   * - flat timing: setup SS, hold FF (ps)
     - +15.4, +11.1
     - +26.5, +9.6
   * - flat skew, SS / FF (ps)
     - 64.1 / 48.5
     - 70.5 / 57.0
   * - static drop, VDD (%)
     - 2.40
     - 2.41
   * - synthesized cells, placed cells
     - 52,102, 92,472
     - 52,718, 93,880
   * - cell area (um2), utilisation (%)
     - 13,642, 62.9
     - 13,755, 63.0
   * - SLVT share (%)
     - 7.8
     - 8.2
   * - power (mW)
     - 390.4
     - 393.5
   * - ``cpl_`` bytes per cycle, worst of the run
     - 64.00 (seed 1 only)
     - 64.0000 (seeds 1 to 5), 0 idle cycles
   * - coverage, lines / branches (%)
     - 99.50 / 98.67
     - 99.64 / 98.67
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

The clock skew grew by 19 ps with the smaller clock gates, within the 100 ps target. Every top chain holds 2,784 to
2,790 flops with five lockup latches, and the shift simulation passed through all 16.

Not checked
-----------

- The DRC deck ran on samples of windows at both levels, not on every window.
- No run measures a cold start of one- and two-line reads at full link load.
- The memories' timing views are typical only, so every timing figure that rests on them is an estimate.
