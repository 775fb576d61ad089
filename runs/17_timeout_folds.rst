Timed-out read folds, the reset edge, and release 1.4
=====================================================

Release 1.3 (728cb57) folded timed-out reads far later than the specification's bound of one period after their
tick when many reads timed out, let its ready and valid outputs stay high for one cycle of reset, and measured its
sustained rate at reads returned 368 to 431 cycles after their post, below the 500 ns round trip that the
requirements name. This record covers the fold path and its three RTL versions, the reset edge, the rate at the
500 ns round trip, the candidate run that failed the top's size limit, and the release run.

.. image:: 17_release_top.png
   :width: 600

The fold path before
--------------------

A new port-level bench, ``tests/timeout_fold``, loses every read and holds each error line on ``rel_`` to its read's
header plus 3P, the fold bound and the release latency of 16 cycles, for every phase of the tick. On the RTL of
0d501c7 (release 1.3's RTL) it failed in every case:

.. code-block:: text

   timeout_fold_256  FAIL  FIGURE error_line_cycles_idle_p16 218 ... idle_p64 346 ... busy_p32 1277
       ERROR cycle 20122: idle_p16: error lines left rel_ over 80 cycles after their header at 14 of 16 phases,
       worst 218 (phase 3, tag 509, header at cycle 4695)
   timeout_fold_512  FAIL  figures 235 / 954 / 1404

There were three causes:

- The tag pool searched one window of 32 tags a cycle and took only the lowest timed-out position into a one-entry
  register. Each window came round once every 8 cycles (16 at 512 tags) and gave one fold a visit, so a window with
  many timeouts held its higher positions back without bound.
- At 512 tags one sweep took 16 cycles, so even a lone timeout was offered 18 cycles after its tick at P = 16. The
  tag pool's unit bench failed on this, and ``tb/pending`` listed it.
- ``cpl_ready`` fell only when a fold waited behind a beat and rose in the cycle after any fold, so a busy link gave
  two folds in four cycles.

Three versions of the fold queue
--------------------------------

daaa8a1 timed every outstanding tag out in parallel in the first cycle at age 3, moved all owed tags of the lowest
window with owed tags into a drain register at once, and fed the timeout register from the drain one tag a cycle.
``cpl_ready`` stays low while a fold is offered, at most 16 cycles in a row, and no tag is issued while a fold is
owed, since reads could otherwise time out faster than 16 folds in 17 cycles and the wait would grow with the tag
count. A probe bound into the tag pool (kept in the build folder, not committed) counted the cycles from each tick
to each fold. On the busy case at P = 32 it read 71 cycles (98 at 512 tags): every new tick put tags into the low
windows, and a tag in window 7 waited behind three ticks.

0a29348 kept the order of the ticks tag by tag. A tag that timed out while others still waited was deferred, and
the deferred tags moved up together once none waited. The probe read at most P + 4 on an idle link and P + 12 on
the busy one, and every bench passed. The candidate run of 1c48553, which carries it, then failed the top's size
check:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 36 s
           fail cells: 55814 cells (at most 54000), buffers and ties aside; 36000 planned

The limit is 1.5 times the planned 36,000 cells, and release 1.3 stood at 52,115. Synthesis of the tag pool alone
at 256 tags, with the top's libraries and register rules, put the cost where it was:

.. list-table:: The tag pool alone at 256 tags, synthesized cells
   :header-rows: 1

   * - version
     - cells
   * - 0d501c7, before
     - 9,774
   * - 0a29348, order by tag
     - 14,337
   * - the same with tag issue paused on window marks instead of an OR of every tag
     - 13,724
   * - the same without the deferred class (lowest window first)
     - 12,551
   * - parallel timeout alone on 0d501c7, as a subtraction per tag
     - 11,126
   * - the same against one shared stamp
     - 10,799
   * - 64359d6, order by window
     - 11,332

Storing the stamps inverted changed nothing (11,329). 64359d6 keeps the parallel timeout against the shared stamp
``epoch - 3``, lets the scanner find the free and freed tags again, marks windows rather than tags as current or
later, and takes every owed tag of the chosen window into the drain less the one in the timeout register and the
one leaving the drain, so no tag carries a capture mark. The next window is chosen a cycle ahead, also at the move
from later to current, so no cycle is lost. A read can now wait behind the next tick's reads in windows captured
before its own. The release run's bench held ``2P + 16`` cycles on an idle link and ``9P/4 + 16`` on a busy one. A
second review then built cases with a cycle model in which a read waits behind nearly the whole chain of three
ticks (53 cycles at P = 16, 105 at P = 32 busy, design review RT-7), so the specification now states the chain's
bound, ``3P + 16`` and ``13P/4 + 16`` (plan, section Protocol decisions), and the bench holds those.

.. list-table:: Worst cycles from header to error line in ``tests/timeout_fold`` (the specification's bound now)
   :header-rows: 1

   * - RTL, tags
     - idle, P = 16
     - idle, P = 64
     - busy, P = 32
   * - 0d501c7, 256
     - 218
     - 346
     - 1,277
   * - 0d501c7, 512
     - 235
     - 954
     - 1,404
   * - 64359d6, 256
     - 83 (128)
     - 270 (416)
     - 149 (232)
   * - 64359d6, 512
     - 83 (128)
     - 273 (416)
     - 152 (232)

The probe on 64359d6 read at most P + 5 cycles from tick to fold on an idle link and P + 15 on the busy case at
P = 32, and P + 25 in a copy of the bench with busy links at P = 16 and 64. The tag pool's unit bench, which runs
at 512 tags, now passes, and its row in ``tb/pending`` is gone.

The reset edge
--------------

The reset pipeline sampled the pin at E0, its internal reset rose at E0 + 1, and the port registers cleared at
E0 + 2, so for one cycle of reset ``dsc_ready``, ``cpl_ready`` and ``cfg_in_ready`` were high and ``rel_valid``
offered a beat. The internal reset register now samples the pin as well as the pin register and the last stage, so
every register of the top clears on the edge after the low sample and a one-edge pulse is still a full reset. The
new bench ``tests/reset_ports`` resets the block at 56 points of mid-traffic and failed at all 56 on 0d501c7
(``E0 229: output high at E0 + 2 ... (high: cpl_ready rq_rd_valid rel_valid cfg_out_valid)``). It passes on
daaa8a1 and on 64359d6.

The rate at the 500 ns round trip
---------------------------------

The workload now answers reads 468 to 531 cycles after their post. A line is held from the pick of its read to
the return of its credit, about the round trip plus 95 cycles, against 512 lines, so the rate falls to 58.95
bytes per cycle in and 58.91 out (worst of seeds 1 to 5, RTL of 728cb57 and of every version above). ``make
round-trip`` found the full rate up to a host delay of 383, reads returned 385 to 448 cycles after their post,
with delays 366, 372, 378, 380 to 384, 388 and 391 run. ``tb/pending`` lists both rate goals of the top.

Release run of 80bf58a
----------------------

``make signoff`` from a clean clone of 80bf58a, with an empty build folder, rebuilt both levels in 91 minutes:

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 5 items passed, 0 s
           fail bench_cpl_bytes_per_cycle: 58.954 (at least 64) [open: ...]
           fail bench_rel_bytes_per_cycle: 58.911 (at least 64) [open: ...]
   SIGNOFF OPEN crb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=53373 ... power_mw=192.76 period_ns=1 setup_slack_ns=0.018397 hold_slack_ns=0.006123 ...
   PASS  size         2 of 2 items passed, 36 s
   --- timeout folds: pass (112 s)
   --- ports in reset: pass (31 s)
   func   ss          32.8        0.0      22.7       0.0
   func   ff         178.8        0.0       6.8       0.0
   FAIL func ss: mean of crb_top against all 11.6 ps, within 5.0 ps
   FAIL func ss: mean insertion 566.7 ps, at most 562.0 ps
   FAIL crb_top setup_slack_func_SS_ns: 0.018397 (at least 0.025)
   FAIL crb_top placed cells: 76779 (at most 74833)
   18 passed, 4 failed

.. list-table:: Release 1.3 against release 1.4 (release runs of 728cb57 and 80bf58a)
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - top's sign-off setup at SS / hold at FF
     - +27.3 / +5.6 ps
     - +18.4 / +6.1 ps
   * - slice's sign-off setup at SS / hold at FF
     - +74.5 / +8.2 ps
     - +74.5 / +8.2 ps
   * - flat setup at SS / hold at FF
     - +24.2 / +8.0 ps
     - +32.8 / +6.8 ps
   * - flat skew SS / FF, mean insertion SS
     - 69.7 / 60.5, 572.0 ps
     - 62.5 / 46.7, 566.7 ps
   * - block power, slice power
     - 199.70, 37.31 mW
     - 192.76, 36.12 mW
   * - top's drop VDD / VSS
     - 1.1119% / 0.9487%
     - 1.0763% / 0.7697%
   * - top's cells, synthesized / placed / delay
     - 52,115 / 74,684 / 9,734
     - 53,373 / 76,779 / 8,433
   * - rate in / out
     - 64 / 64 at 368 to 431 cycles
     - 58.95 / 58.91 at 468 to 531 cycles
   * - coverage at the top, lines / branches
     - 99.64% / 98.67%
     - 99.65% / 98.70%

The slice keeps release 1.3's RTL and gives the same sign-off timing and area; its power moves with the workload's
longer round trip. The top's worst setup path is still the one from ``rel_ready`` to the merge's output register.
The power figures are lower because the longer round trip lowers the rate of the workload whose activity they use.
``make handoff`` and ``make check-handoff`` in the release clone passed (29 files, manifest at 80bf58a, clean), and
CI passed on 80bf58a (12 passed, 0 failed, 19 minutes, empty ``HOME``).

What failed or went unchecked
-----------------------------

- The top's two rate goals, listed in ``tb/pending``, are the only failing checks of its sign-off run.
- Release 1.3's targets: the top's setup slack reads +18.4 ps against +25 ps and it places 76,779 cells against
  74,833. The fold queue costs about 1,560 cells, and no layout run tried to recover the slack.
- Clock skew and census targets fail as in release 1.3: the mean insertion at SS is 566.7 ps against 562.0 ps and
  the top's registers sit 11.6 ps above the mean of all at SS against an aim of 5 ps; the slice holds 1,485 delay
  cells against 1,405 and the top 19 registers that hold a constant.
- The fold bounds rest on the reasoning in the plan and on the benches' figures, not on a proof. No bench case puts
  a skipped read into a chain of ticks or changes the period while reads are outstanding. The bench's cases at idle
  P = 32 and busy P = 16 and 64 (``+all``) joined ``make signoff`` after this run; on the release RTL they pass with
  145, 86 and 288 cycles at 256 tags against bounds of 224, 132 and 432.
- The probe that counted cycles from tick to fold was bound into the tag pool in the build folder and is not
  committed; the committed benches check the bound at the ports.
