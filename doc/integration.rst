Cymophane-CRB integration notes
===============================

Cymophane-CRB sits between the DMA read engine, the PCIe controller behind the
host hub, and the transmit packet pipeline. It is delivered as one hard block,
``crb_top``, 449.28 by 236.79 um in ASAP7, with four instances of the hard
partition ``crb_slice`` inside. It runs on ``core_clk`` alone at 1.0 GHz. The
outline was fixed at RTL freeze (see the Cymophane-CRB plan, section
Floorplan).

On the layout of release 1.4 (run record "Timed-out read folds, the reset
edge, and release 1.4", release run of commit 80bf58a) the slice passes the
sign-off command, and the top passes every check but its two rate goals,
which the sustained workload misses at the 500 ns round trip (see Known
limits). Flat timing across both levels meets in both modes at SS and FF. The register files and the top's memories have typical timing views only,
so timing and power figures that rest on them are estimates. Figures marked
"release run" come from that run, and figures marked "hand-off run" from
``make handoff`` and ``make check-handoff`` in the same clone of 80bf58a,
which read the views of that layout back. Release 1.3 (728cb57), release 1.2 (cc2aaaa), its
first cut (bb93219) and releases 1.1 (7ef564b) and 1.0 (1c4c3ba) had the
same ports, budgets, outline and supplies, except that releases 1.3 and 1.4
tie ``rq_rd_hdr[97:96]`` to 0 (the low address bits of a dword-aligned read).
Their own figures stand in their run records, "Gated register file clocks,
and release 1.3", "Memory clock gates, and
release 1.2 at cc2aaaa", "Clock trees of both levels, and release 1.2", "Cell recovery:
delay cells and hold repair, and release 1.1" and "Closure: throughput at
every seed, the post rate, and release 1.0".

Top ports
---------

Every port is registered next to its pin. The budgets below are the
specification's limits in ``func`` and half the period in ``shift``. Each is
the largest delay outside the block, counted from the mean clock arrival at
the block's registers, and the smallest is 0. Inputs are driven by
``BUFx2_ASAP7_75t_R`` (``core_clk`` by ``BUFx4_ASAP7_75t_R``) and every
output drives 5 fF. The hand-off's ``budgets.rst`` lists the same budgets by
interface and direction, read from the per-mode SDC.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 30 10 10 25 25

   * - ports
     - edge
     - pins
     - budget in ``func`` (ns)
     - budget in ``shift`` (ns)
   * - ``cpl_``
     - south
     - 676
     - 0.40
     - 5.0
   * - ``rq_rd_``, ``rq_wr_``
     - south
     - 130, 642
     - 0.40
     - 5.0
   * - ``rel_``
     - south
     - 603
     - 0.55
     - 5.0
   * - ``dsc_``
     - west
     - 101
     - 0.45
     - 5.0
   * - ``cfg_in_``, ``cfg_out_``
     - west
     - 134
     - 0.50
     - 5.0
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 35
     - 0.50
     - 5.0

Request headers use the 3 DW format below 4 GB and the 4 DW format above, on
both ``rq_rd_`` and ``rq_wr_``. Read tags go on the wire as values 256 to
511, so the completers must support 10-bit tags. A completer that returns
only 8 tag bits gives values below 256, which the block drops as unexpected,
and those reads then time out.

Read tags and completion times
------------------------------

The block has 256 read tags (``NUM_TAGS``), chosen to keep the top near its
planned size (see the Cymophane-CRB plan, section Size at first synthesis).
A tag is held for about the round trip of its read. At the default read
size of 512 bytes the tags cover 128 KB in flight, far more than the 32 KB
of reorder storage, so they never limit the rate. At a read size of 64 bytes
they cover only 16 KB, and the block keeps 64 bytes per cycle only while the
round trip stays under about 250 cycles. With reads answered 368 to 431
cycles after their post the ``tags`` run measures 39.59 bytes per cycle on
``cpl_`` and 39.28 on ``rel_`` at 64-byte reads (seed 1, release run), with
about 247 of the 256 tags in flight.

The tag quarantine rests on one rule for the system: every completion must
arrive within ``5P`` cycles of its read's header, where
``P = 16 * max(1, CPL_TIMEOUT)``. At the longest period that is about
5.2 ms. A completion that comes later can be taken for a newer read's
data.

South pin order
---------------

The south edge carries 2,051 pins in the host hub's frozen order. The pin
list (``constraints/south_pins.csv``) gives each pin's order, layer and
position. It is generated from ``rtl/crb_top.sv`` by
``scripts/make_pin_list.py``, which refuses a list that differs from the RTL.
West to east the order is:

- the control group of 387 pins: ``cpl_valid``, ``cpl_ready``, ``cpl_sop``,
  ``cpl_eop``, ``cpl_hdr[95:0]``, ``rq_rd_valid``, ``rq_rd_ready``,
  ``rq_rd_hdr[127:0]``, ``rq_wr_valid``, ``rq_wr_ready``,
  ``rq_wr_hdr[127:0]``, ``rel_valid``, ``rel_ready``, ``rel_sop``,
  ``rel_eop``, ``rel_err``, ``rel_queue[5:0]``, ``rel_cookie[15:0]``, each
  bus from bit 0;
- 64 byte lanes, lane 0 first, each of 26 pins: ``cpl_data[8i+7:8i]``,
  ``cpl_be[i]``, ``rq_wr_data[8i+7:8i]``, ``rel_data[8i+7:8i]``,
  ``rel_keep[i]``, each byte from bit 0.

Pins come in pairs on a 0.192 um step, one on M5 and one on M7. The control
group runs from x = 11.5 to 48.6 um, and lane ``i`` starts at
x = 69.312 + 5.952 i um. The list's own checks allow no deviation from this
order.

The block does not use ``cpl_be``, but the pins stay in the order.

Slice ports
-----------

The four slices are one partition, placed in R0 with one pin order at
x = 72.000, 168.048, 264.096 and 360.144 um, y = 92.880 um. Every slice port
is registered inside the slice next to its pin and by the top next to the
slice. One budget set holds for all four instances.

The period is split 65% outside the slice and 35% inside. Inside, a port path
is only the clock-to-output of the pin register and a short wire. Outside, the
top's path runs from its own register next to the slice over the strip, so it
gets the larger share. The split holds in both modes, so ``shift`` gives the
slice 6.5 ns outside, where the top's own ports have half the period.

.. list-table:: Slice budgets
   :header-rows: 1

   * - mode
     - outside the slice (ns)
     - inside the slice (ns)
   * - ``func``
     - 0.65
     - 0.35
   * - ``shift``
     - 6.5
     - 3.5

The earliest input change at a slice pin is taken as 0.020 ns, the
clock-to-output of the top's register at FF. The slice's timing views are
written without a driving cell on their inputs, since the top's own cells
drive them.

.. list-table:: Slice port groups
   :header-rows: 1
   :widths: 25 10 15 50

   * - ports
     - dir
     - edge
     - content
   * - ``cw_wr_``, ``cw_fold_``
     - in
     - south
     - beat writes and folds, 546 pins
   * - ``rl_``
     - in and out
     - south
     - announce, grant and release beats, 547 pins
   * - ``core_clk``
     - in
     - south
     - near the middle of the edge
   * - ``da_``
     - in
     - west
     - slot allocation, 48 pins
   * - ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in and out
     - west
     - reset from the top's pipeline, 16 scan chains
   * - ``ce_``, ``cr_``
     - in and out
     - east
     - completion entries with credit return, line and slot credits

Clock
-----

``core_clk`` enters at the west edge and is the only clock. Each level has
one tree on RVT buffers up to BUFx24. The top's tree is balanced to the
slices' own registers, since each slice clock pin carries the insertion delay
of the slice's timing view. The constraints set an uncertainty of 30 ps for
setup and 8 ps for hold, and derate cells and wires by 5% early and late.

.. list-table:: Clock at the top's pin (flat timing in the release run of
   80bf58a; pin capacitance from the hand-off run)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion from ``core_clk`` to the registers and memories, min to max
       (ps)
     - 544.5 to 607.1
     - 313.3 to 360.0
   * - mean insertion (ps)
     - 566.7
     - 331.4
   * - skew across both levels (ps), limit 100
     - 62.5
     - 46.7
   * - mean of the top's own registers and memories (ps)
     - 578.3
     - 332.9
   * - insertion at the slice clock pins (ps)
     - 273.8 to 288.2
     - 163.6 to 178.9
   * - insertion inside a slice, pin to registers and register files (ps)
     - 270.1 to 291.2
     - 151.7 to 173.5
   * - ``core_clk`` pin capacitance in the top's timing view (fF)
     - 2.89 to 3.47
     - 3.30 to 3.90

The top's own registers and memories see the clock within 12 ps of the mean
over both levels (11.6 ps after it at SS, 1.5 ps after it at FF), so the
port budgets in the per-mode SDC, which count from the register nearest the
top's own mean as sign-off counts them, lie within 12 ps of those that flat
timing counts from the mean over both levels. Every memory of both levels is
clocked through a clock gate of its own, which passes the clock only in the
cycles that use it, and scan enable opens every gate.

The port budgets count from the mean insertion, so at the pins the top's
timing view shows a clock-to-output of 617.0 to 821.9 ps at SS and 345.3 to
466.5 ps at FF, and a hold requirement at the inputs of up to 427.3 ps at SS
and 251.0 ps at FF. The view's minimum period is 957.0 ps at SS (hand-off
run). The root of the tree is a BUFx24. In this layout it stands 16.9 um
south of the pin, against 0.1 um in release 1.2, and the wire to it raises
the load on the chip's clock driver from 2.27 to 3.47 fF at SS.

Against release 1.2 the mean insertion rose from 562.0 to 566.7 ps at SS and
from 323.6 to 331.4 ps at FF, since each slice memory's gate and the buffer
behind it add a stage and the slice's registers are delayed to match. The
skew across both levels fell from 79.0 to 62.5 ps at SS and from 67.4 to
46.7 ps at FF. Release 1.3 read 572.0 and 69.7 ps at SS, and release 1.1
636.5 and 86.8 ps.

Reset
-----

``core_rst_n`` is synchronous to ``core_clk`` and active low. It is sampled at
the west pin and staged through six registers to every register of the
block, the slices included. A single low sample is a full reset, since it
clears every stage of the pipeline on the next edge. Every valid and ready
output is low from the edge after the low sample. The ready outputs
(``dsc_ready``, ``cpl_ready``, ``cfg_in_ready``) rise together 6 cycles after
the first edge that samples ``core_rst_n`` high, and the specification allows
at most 8. After reset the block drops ``cpl_`` beats until the first beat
with ``cpl_sop``.

After reset every read tag is in quarantine for three ticks at twice the
longest timeout period, 3 x 2 x 16 x 65,535 cycles or about 6.3 ms, because
completions for reads posted before the reset can still arrive. The block
posts no read until then. After a cold start or a link reset, when no
completion can be on its way, software must write 1 to
``COMMAND.QUARANTINE_RELEASE``. It frees the tags at once and returns the
timeout to the programmed period. It must not be written after a reset of
the block alone while the link stays up.

Completion rings
----------------

The block has no consumer index and does not check for ring overflow. The
driver of the DMA read engine must never have more descriptors of a queue
outstanding (posted, with completion entries not yet consumed by the host)
than that queue's ring holds, ``2^RING_SIZE[q]`` entries. A ring that
overflows overwrites entries that the host has not read.

The driver must also keep to two rules when it enables and disables rings:

- Clear the ring's memory in the host, or at least every phase bit, before
  enabling the ring. A ring always starts at entry 0 with phase 1, so an old
  entry left there would read as new.
- Disable a ring only once every entry of its queue has been written to the
  host. An entry can wait up to ``2 * max(1, RING_FLUSH_TICK)`` cycles for
  its flush. Entries still unsent at the disable are discarded and counted
  in ``DROP_COUNTS.DISABLED_RING``.

Only a change of an enable bit from 0 to 1 starts a ring, so writing 1 again
to an enabled ring changes nothing.

Scan
----

Mode ``shift`` holds ``scan_en`` at 1 and runs ``core_clk`` at 100 MHz. The
16 chains start at ``scan_in[15:0]`` and end at ``scan_out[15:0]`` on the west
edge. Each chain starts and ends in the top's west region and runs through
all four slices in between. Every clock gate takes ``scan_en`` as its test
enable, and the reset is synchronous, so ``core_rst_n`` does not disturb a
shift.

In the routed slice the 6,299 scan flops form 11 chains of 394 and 5 of 393.
The five chains of 393 (0, 3, 6, 9 and 12) invert the data between the
slice's ``scan_in`` and ``scan_out``, and the others do not. At the top each
chain holds 2,775 to 2,781 flops: 129 in the west region, 393 or 394 in each
slice, and 1,074 to 1,076 on the way back, with a lockup latch at each of
its five segment boundaries (release run).

Shift is timed by the ``shift`` SDC at 10 ns. Flat timing gives a setup slack
of 4,578.5 ps at SS and a hold slack of 5.4 ps at FF in ``shift`` (hand-off
run). The timing views are written in ``func``, where ``scan_en`` is held at 0,
so ``scan_en`` has no check in them and scan paths must be timed with the
netlist, the SPEF and the ``shift`` SDC.

Power
-----

The block has two rails, ``VDD`` at 0.7 V and ``VSS``. Its supply pins are
the M9 straps of the top, 1.6 um wide every 8 um, and the slices' supply pins
are their M6 straps, which the top's M7 straps land on.

The IR figures assume that the chip feeds each rail from bumps on a 50 um
pitch, each with a 16 um pad on the block's M9 straps. The analysis takes its
sources at the points of the M9 straps under each pad. A coarser bump pitch
or a pad off the straps invalidates the top's IR result.

The static drop limit of 3% per rail is split as 0.5% inside a slice and 2.5%
at the top, since the two drops add.

.. list-table:: Power and static drop (release run)
   :header-rows: 1

   * - figure
     - value
   * - block power on the sustained workload
     - 192.76 mW with reads answered 468 to 531 cycles after their post
       (release 1.3: 199.70 mW at 368 to 431 cycles, release 1.2: 377.74 mW).
       Of it, the four slices take 144.49 mW and the top's own cells and
       memories 48.27 mW. The slice's own sign-off reads 36.12 mW (release
       1.3: 37.31 mW), 29.21 mW of it in its register files, each of whose
       ports is clocked only when enabled. The memories' power
       includes the specification's analysis powers added to their Liberty
       power
   * - drop inside a slice, VDD / VSS (limit 0.5%)
     - 0.15% / 0.14% (0.1509% / 0.1354%, release 1.2: 0.3057% / 0.2899%)
   * - drop at the top, VDD / VSS (limit 2.5%)
     - 1.08% / 0.77% (1.0763% / 0.7697%, release 1.2: 2.4086% / 1.481%)

The power rests on the memories' typical views and is an estimate.

Layers
------

- The slices route on M2 to M6, and their supply pins are their M6 straps.
- The top routes on M2 to M7, with its south pins on M5 and M7 and its west
  pins on M4.
- M8 and M9 carry power only, and the block's supply pins are its M9
  straps.

Known limits
------------

- ``NUM_TAGS`` is 256 (see Read tags and completion times), which keeps
  64-byte reads below full rate whenever the round trip exceeds about 250
  cycles: 39.59 bytes per cycle on ``cpl_`` with reads answered 368 to 431
  cycles after their post (``tags`` run, seed 1, release run).
- The 512 reorder lines carry the full rate only up to reads answered 385 to
  448 cycles after their post, since a line is held from the pick of its
  read to the return of its credit, about the round trip plus 95 cycles. At
  the 500 ns round trip (468 to 531 cycles) the sustained workload reaches
  58.95 bytes per cycle on ``cpl_`` and 58.91 on ``rel_`` (workload run at seed
  1, release run of 80bf58a). No design with 512 reorder lines reaches the full rate
  there (see the Cymophane-CRB plan, section Best rate of any design at that round trip).
- The block posts reads at two lines a cycle at most on average, so that a
  cold start does not leave lines queued for ``rel_`` (see the interface
  specification, section Throughput and latency). With it, and reads
  answered 368 to 431 cycles after their post, the sustained workload reaches
  64.0000 bytes per cycle on ``cpl_`` and ``rel_`` at seeds 1 to 15, with no
  cycle lost on ``cpl_`` (RTL of a692718, whose function releases 1.0 to 1.3
  carry unchanged). Release 1.0's run gave the same at seeds 1 to 5, and
  release 1.3's sign-off run at seed 1 read 64 bytes per cycle in and out
  with no idle completion cycle.
- At full link load the block needs the traffic spread over the four slices,
  since one slice holds 128 of the 512 reorder lines.
- Descriptors of 64 bytes run at about half rate, since the ring writer takes
  one entry every two cycles and the slots of the four slices cover about half
  the descriptors in flight.

Hand-off folder
---------------

``make handoff`` gathers the views in ``build/handoff`` from a checkout, and
``make check-handoff`` reads them back. Stages whose inputs have not changed
are not run again, so the layout can be older than the folder. The folder's
``MANIFEST.rst`` names the commit, whether the tree was clean, and for every
file its content, the step and log that made it, its time and its sha256,
and it marks the files whose figures are estimates.

.. list-table:: Hand-off folder
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``crb_top/crb_top.gds``
     - the top with the four slice instances merged in from the slice's GDS;
       the memories and register files are empty cells
   * - ``crb_slice/crb_slice.gds``
     - the slice
   * - ``<level>/<level>.lef``
     - abstract of each level: outline, pins, supply straps and obstructions
   * - ``<level>/<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one timing view a corner in mode ``func``, each written in a session
       of its own
   * - ``<level>/<level>.v``
     - routed netlist; the top holds the slices as instances
   * - ``<level>/<level>.spef``
     - parasitics of each level, for every corner
   * - ``<level>/<level>_func.sdc``, ``_shift.sdc``
     - constraints of each mode
   * - ``south_pins.csv``
     - the south pin list
   * - ``budgets.rst``
     - port budgets of both levels by interface and mode, with the slice's
       split
   * - ``flat_timing/``
     - flat setup and hold paths across both levels in ``func`` and ``shift``
       at SS and FF, and the check's summary

The source constraints pick the register at the mean clock arrival with
procedures of the sign-off command, which an integrator does not have. We
therefore write each mode's SDC in the timer on the routed level, with
``scan_en`` held by case analysis and every reference pin resolved. Timing a
level with the written SDC gave the same worst slacks as with the source
constraints, in both modes and at both levels, on the layout before release
1.0 (run record "Hand-off views from a clean clone", commit 3935f3b). The SDC
is written the same way since, but the comparison was not repeated on the
release layout.

The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
A view written with several corners loaded takes the slow corner's figures,
here the clock's minimum period, so every view is written alone and the
read-back requires each corner to be faster than the next slower one.

Some pins have no arc in the timing views. The top's 71 outputs
``rq_rd_hdr[8:18,20:22,24:28,30:31,96:97]`` and
``rq_wr_hdr[0:1,5:28,30:47,96:99]`` are tied to constants (hand-off run). The inputs ``cpl_be``
and 62 bits of ``cpl_hdr`` drive nothing, and ``scan_en`` is held in
``func``.

The hand-off run read every view back: the LEFs match the netlists' ports and
the south pin list with no deviation, every timing view reads in the timer
with its corners in order, and the GDS holds the top cell with the four slice
instances where the routed top places them.
