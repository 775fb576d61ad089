The rate at the 500 ns round trip, four more checks, and release 1.4 signed off again
=====================================================================================

Release 1.4 (80bf58a) is signed off at the slice and open at the top, whose only failing checks are the two rate
goals of 64 bytes per cycle with reads answered 468 to 531 cycles after their post. This record shows that no design
with the specification's 512 reorder lines meets those goals, adds checks for four gaps that release 1.4 listed, and
repeats ``make signoff`` from a clean clone of 8a62761. No RTL, constraint or flow file changed after 80bf58a, and the
routed DEFs of both levels are byte-identical to release 1.4's.

.. image:: 17_release_top.png
   :width: 600

Best rate of any design
-----------------------

A read is posted only with room for its completions, so a reorder line is held from the post of its read at least
until its own beat and the beats of every line ahead of it in its descriptor have arrived. ``model/rate_bound.py``
plays the testbench's host (delay 466 plus 0 to 63 cycles, a completion boundary at 25% of inner lines, one beat a
cycle on the link) against a block that does better than ours at every step: it posts to any slice with room, frees
a line in the cycle of its beat, and keeps order only inside a descriptor. ``make rate-bound`` over cycles 10,000 to
40,000:

.. list-table::
   :header-rows: 1

   * - block
     - 512-byte reads
     - 64-byte reads
     - full rate up to host delay
   * - best design (model, seeds 1 to 5)
     - 60.89 to 61.16
     - 62.06 to 62.12
     - about 411
   * - release 1.4 (workload, worst of seeds 1 to 5)
     - 58.95 in, 58.91 out
     - not measured
     - 383 (``make round-trip``)

The reorder wait sets the gap. A line waits for the latest of the reads ahead of it, which the host returns up to 63
cycles after the earliest, so in the model a line is held about 535 cycles on average against the 512 that full rate allows. The goals stay
in ``tb/pending`` with the bound in their reasons.

New checks
----------

Each check passes on the release RTL or netlists and was seen to fail on a copy with a matching fault.

.. list-table::
   :header-rows: 1

   * - check
     - gap of release 1.4
     - result
     - bad input
   * - ``tests/timeout_fold``, cases ``skip_chain_*``, ``release_restart``, ``period_change_*``
     - no skipped read in a chain of ticks, no change of period with reads outstanding (design review, RT-1)
     - passes at 256 and 512 tags, default and ``+all``
     - tag pool copies that never skip, free an owed tag at a release, or take a new period only at a release
   * - ``tests/survivors`` (``make survivors``)
     - top control mutant 107 survived the locked testbench
     - passes, 85 windows of four headers from four slices
     - the mutant applied by hand: 46 errors
   * - ``tests/same_edge`` (``make same-edge``)
     - no run with a register file that returns the new word or unknown bits at one edge (RG-3)
     - every run passes with both models, 78 such reads, all in the bitmap memory
     - a bitmap copy that needs the old word fails the random run (new word) and five runs (unknown)
   * - scan shift, memory clocks
     - no netlist check of the memory gates' test enable (RG-5)
     - every clock pin rose at every shift edge: 20 pins over 1,600 edges in the slice, 87 over 11,148 at the top
     - one gate's test enable tied low: ``u_state_mem.u_macro/wclk`` missed 584 of 1,600 edges, chains still pass

The fold cases measured, at 256 and 512 tags (worst cycles from header to error line, bound in brackets):

.. code-block:: text

   skip_chain_p32   own 219 (224) / 222 (224), skipped 208 (256) / 204 (256), held behind the line ahead - / 228
   skip_chain_full  own 623 (800) / 1151 (1568), skipped 606 (928) / 1093 (1824)
   release_restart  bounded 155 / 179 (224), caught 210 / 217 (no bound stated)
   period 4 to 1    bounded 80 / 80 (128), caught 281 / 279
   period 1 to 4    bounded 259 / 258 (416), caught 261 / 262

An error line queued behind a later line of its slice is held to 4 cycles after that line instead of its bound, since
``rel_`` serves the slices round robin by beat. The specification now states that round robin. The five other
survivors (slice 8, 19, 31, 32 and 106) change no port, or only the cycle in which a bad-length descriptor retires,
which the specification leaves free. Their reasoning is in ``tests/survivors``, and slice 19's rests on reasoning
that no proof checks.

Sign-off from a clean clone of 8a62761
--------------------------------------

``make signoff`` in a fresh clone of 8a62761 with an empty build folder took 97 minutes:

.. code-block:: text

   SIGNOFF PASS crb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN crb_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   func   ss          32.8        0.0      22.7       0.0
   func   ff         178.8        0.0       6.8       0.0
   func   ss     mean insertion                 566.7  at most   560.0  FAIL
   FAIL crb_top setup_slack_func_SS_ns: 0.018397 (at least 0.025)
   FAIL crb_top placed cells: 76779 (at most 74833)
   20 passed, 4 failed

Every figure equals release 1.4's. The new steps ``make survivors`` and ``make same-edge`` passed in the run. The
scan shift script with the memory clock check (5e2a6c9) came after the clone and was run on its routed netlists on
its own, and passed at both levels. The four failed steps are those of release 1.4: both clock skew steps, the
census targets and release 1.3's targets.

Not checked
-----------

- No proof covers the fold bounds. At P = 16 a tick that fails to skip leaves no trace at the pins, so only the P = 32
  case catches that fault.
- No run reads a reorder line or a state slot at the edge that writes it, so the same-edge check says nothing of
  those memories' distances.
- The memory clock check would pass a gate whose functional enable stayed high through the shift with its test
  enable tied low, and it runs at zero delay.
- The rate at 64-byte reads and 500 ns was measured only in the model.
