Cymophane-CRB integration notes
===============================

Cymophane-CRB sits between the DMA read engine, the PCIe controller behind the
host hub, and the transmit packet pipeline. It is delivered as one hard block,
``crb_top``, 449.28 by 236.79 um in ASAP7, with four instances of the hard
partition ``crb_slice`` inside. It runs on ``core_clk`` alone at 1.0 GHz. The
outline was fixed at RTL freeze (see the Cymophane-CRB plan, section
Floorplan).

Both levels pass the sign-off command on the layout of the release run (run
record "Release: RTL freeze and make signoff from a clean checkout"), and
flat timing across both levels meets at SS and FF. The register files and the
top's memories have typical timing views only, so timing and power figures
that rest on them are estimates.

Top ports
---------

Every port is registered next to its pin. The budgets below are the
specification's limits. Each is the largest delay outside the block, counted
from the mean clock arrival at the block's registers, and the smallest is 0.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` (``core_clk`` by
``BUFx4_ASAP7_75t_R``) and every output drives 5 fF.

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
round trip stays under about 250 cycles. At a 400-cycle round trip we
estimate about 35 bytes per cycle. No run has measured it.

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

Slice ports and budgets
-----------------------

The four slices are one partition, placed in R0 with one pin order. Every
slice port is registered inside the slice next to its pin and by the top next
to the slice. One budget set holds for all four instances.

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
clock-to-output of the top's register. The slice's timing views are written
without a driving cell on their inputs, since the top's own cells drive them.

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

Reset
-----

``core_rst_n`` is synchronous to ``core_clk`` and active low. It is sampled at
the west pin and staged through six registers to every register of the
block, the slices included. A single low sample is a full reset, since it
clears every stage of the pipeline on the next edge. The ready outputs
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

In the routed slice the 6,300 scan flops form 12 chains of 394 and 4 of 393.
The four chains of 393 (0, 4, 8 and 12) invert the data between the slice's
``scan_in`` and ``scan_out``, and the others do not. At the top each chain holds 2,784 to
2,790 flops: about 121 in the west region, 393 or 394 in each slice, and
about 1,091 on the way back, with a lockup latch at each of its five segment
boundaries (release run).

Power
-----

The IR figures assume that the chip feeds each rail from bumps on a 50 um
pitch, each with a 16 um pad on the block's M9 straps. The analysis takes its
sources at the points of the M9 straps under each pad. A coarser bump pitch
or a pad off the straps invalidates the top's IR result.

The static drop limit of 3% per rail is split as 0.5% inside a slice and 2.5%
at the top. Sign-off reads 390 mW for the block on the sustained workload,
352 mW of it in the memories at the specification's analysis powers, and a
drop of 2.40% on VDD and 2.33% on VSS at the top (release run).

Layers
------

- The slices route on M1 to M6, and their supply pins are their M6 straps.
- The top routes on M1 to M7, with its south pins on M5 and M7 and its west
  pins on M4.
- M8 and M9 carry power only, and the block's supply pins are its M9
  straps.

Hand-off views
--------------

.. list-table:: Views (``make handoff`` gathers them in ``build/handoff``)
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - GDS
     - the top with the four slice instances merged in
   * - LEF
     - abstract of the top, pins and obstructions, M1 to M9
   * - Liberty
     - one timing view a corner (SS, TT and FF), each written in a session
       of its own
   * - netlist
     - the routed top with the slices as instances, and the slice's own
       routed netlist
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of modes ``func`` and ``shift``

The flat timing reports of both modes at SS and FF and the south pin list
are handed over with the views.
