Cymophane-CRB plan
==================

Cymophane-CRB takes the DMA read engine's descriptors, cuts them into PCIe
memory reads, puts the completions back in posting order and releases each
descriptor's bytes, realigned to byte 0, on one 512-bit stream. For every
finished descriptor it writes a 16-byte completion entry into one of 64 host
rings. The block is built in ASAP7 at 1.0 GHz with 47 SRAM macros. It was
planned at about 106,000 cells, and its first synthesis gives about 126,100
(see Size at first synthesis). It has two levels: ``crb_top``, with its own
logic and seven memories, and four instances (``u_slice0`` to ``u_slice3``) of the hardened
partition ``crb_slice``, each with ten memories.

The behaviour at the ports is fixed by the Cymophane-CRB interface
specification, which wins wherever this plan differs from it. This plan adds
the floorplan, clocking, reset, scan, power and budgets, and derives the main
sizes and margins. Every size below is an estimate from the kit's LEF and
Liberty unless a run is named. A layout run is named by the title of its
record under ``runs/``, and a bench run by its ``+test`` name in
``tb/crb_tb.sv``.

Data flow
---------

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - level
     - work
   * - ``crb_cfg``
     - top
     - configuration packets on ``cfg_in_``, register reads and writes,
       responses on ``cfg_out_``
   * - ``crb_splitter``
     - top
     - descriptor intake, slice choice, slot and line credits, four-entry
       intake queue per slice, read scheduling, read headers on ``rq_rd_``
   * - ``crb_tag_pool``
     - top
     - free tags, tag ages and timeouts, quarantine
   * - ``crb_tag_table``
     - top
     - tag entries in two banks of 256x34 with a write buffer that lookups
       search
   * - ``crb_cpl_steer``
     - top
     - completion input registers, header checks, tag lookup, line range,
       distribution of beats and folds to the slices
   * - ``crb_merge``
     - top
     - release grants, merge register, output queue and the ``rel_`` registers
   * - ``crb_ring_writer``
     - top
     - completion entries, ring context, combining lines, flush timers,
       posted writes on ``rq_wr_``
   * - ``slc_desc``
     - slice
     - 64 descriptor slots in posting order, descriptor state memory
   * - ``slc_bitmap``
     - slice
     - arrival bitmaps with fresh flags, head bitmap and next-head prefetch
       in flops, filled prefix, line error marks
   * - ``slc_release``
     - slice
     - reorder reads, byte realigner, output queue, announce and grant,
       completion entries, credits

SRAMs, clock gates and the reset pipeline sit behind the wrappers
``crb_sram_*``, ``crb_clock_gate`` and ``crb_reset_pipe``.

A descriptor on ``dsc_`` goes to slice ``dsc_queue[1:0]``. The splitter takes
the slice's next slot at intake, sends the allocation on ``da_`` and holds the
descriptor in that slice's intake queue. A round-robin scheduler posts at most
one read a cycle, from a slice whose oldest unposted read has a free tag and
enough free reorder lines. Lines are taken read by read at post, so a
descriptor's lines are contiguous in the slice's 128-line ring. The slice
returns a line credit when a line is read out and a slot credit when the
descriptor retires.

A completion's header is checked and its tag looked up on the ``cpl_sop``
beat. Each beat is sent to the owning slice with its reorder line on
``cw_wr_``, and the range of lines that the completion covered follows as one
fold on ``cw_fold_``. The slice writes the beat into its eight reorder
memories (each holds one 64-bit part of the line) and folds the range into
the descriptor's arrival bitmap. The head descriptor's bitmap lives in flops,
so a fold for the head and the search for the filled prefix complete in one
cycle. The next descriptor's bitmap and state are read from memory before the
head retires, and folds for that slot are also ORed into the prefetch
register, so the head changes without a bubble.

The slice reads the head's lines in order, realigns them so that beat ``k``
carries bytes ``64k`` to ``64k + 63``, and announces each beat on
``rl_avail``. The top grants at most one beat a cycle over the four slices on
``rl_ready``, and each granted beat arrives 2 cycles later. At most one beat
lands in any cycle, so one merge register serves the four slices and feeds
the output queue and the ``rel_`` registers. Each retired descriptor sends a completion entry
on ``ce_``, and the ring writer combines up to four entries of a ring into one
posted write.

Memories
--------

.. list-table:: Memories (sizes from the kit's LEF, power as the specification's IR figures)
   :header-rows: 1
   :widths: 18 22 16 10 14 10

   * - use
     - macro
     - size (um)
     - count
     - place
     - mW each
   * - reorder data
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 8 per slice
     - slice
     - 2.0
   * - arrival bitmaps
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1 per slice
     - slice
     - 1.2
   * - descriptor state
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 1 per slice
     - slice
     - 1.2
   * - tag table
     - fakeram7_256x34
     - 8.93 x 42.0
     - 2
     - west column
     - 1.0
   * - combining lines
     - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - middle of the strip
     - 2.5
   * - ring context
     - fakeram7_64x28
     - 14.63 x 6.0
     - 3
     - west column
     - 0.5

That is 40 macros in the slices and 7 in the top. A slice holds 2,715.3 um2
of macros (8 x 280.9 plus 2 x 234.1) and 18.4 mW of macro power. The top holds
4,125.7 um2 (2 x 375.1, 2 x 1,556.1 and 3 x 87.8) and 8.5 mW.

The kit gives these macros one typical timing view, so their arcs are derated
by 10% and every timing figure that rests on them is an estimate. Their
Liberty asks 50 ps of hold on every input, which the hold repair must cover.
With ``NUM_TAGS`` at 256 each tag bank uses 128 of its 256 words.
The macros obstruct M1 to M4 over their whole area. Memories are not cleared
at reset, and the simulation models in ``rtl/models`` return the old word on a
read of the address being written. With a gate on each clock pin a register
file's read and write no longer share an edge, and the Liberty has no check
between the two pins, so no unit may rest on that order. Only the arrival
bitmap meets it, when a fold writes the slot that ``fetch`` reads. The bitmap
unit then starts its next-head register from the fold itself and ignores the
word read, and a later fold writes ones under its mask, so the old word, the
new one or unknown bits give the same bitmap. The
state memory is read at least one edge after its allocation write, and a
reorder line at least two edges after its write.

The kit's Liberty charges every memory clock pin 1.345 pJ on every edge,
enabled or not, which is about 2.7 mW a pin at 1 GHz. A slice has 20 such
pins (each register file has ``rclk`` and ``wclk``) and the top has 7, so in
release 1.2 the free clocks of the slices' register files drew about 54 mW of
each slice's 81.0 mW, and about 215 mW of the block's 377.7 mW.

Every memory is therefore clocked only in the cycles that use it. Each
wrapper holds a clock gate per macro clock pin, which passes the clock only
while that port's enable is high, with ``scan_en`` as its test enable:

.. list-table:: Memory clock gates
   :header-rows: 1

   * - memory
     - gates
     - enable
     - enable comes from
   * - reorder data (8 per slice)
     - read and write
     - ``reorder_read``, ``reorder_write``
     - registers (``op_read`` in the release, ``write_valid_q`` in the writer)
   * - arrival bitmaps
     - read and write
     - ``fetch``, ``mask_valid``
     - a register (``mask_valid``), and the descriptor unit's ``fetch``, a compare of its next-head state with a nonzero test of its queue count
   * - descriptor state
     - read and write
     - ``fetch``, ``alloc_valid``
     - the same ``fetch``, and a register of the descriptor unit (``alloc_valid``)
   * - tag table (2)
     - one per bank
     - the bank's enable (lookup or buffered write)
     - the completion header's decode, the timeout mux and the bank bit (lookup), ORed with the bank's write buffer and the splitter's entry
   * - combining lines (2), ring context (3)
     - one each
     - the memory's enable
     - the ring writer's registers

A port whose enable is low neither reads nor writes, and a gated read port
holds its last read data, so the gates change no result. Their enables take no
reset term, since a memory holds no state that reset clears. We chose one gate
per macro pin over one gate per enable. The eight reorder memories share their
two enables but stand 8.4 um apart in a row 70 um long, so a shared gate would
drive a net across the row, while a gate per pin drives one short net, sits
beside its pin, and costs one ICGx1 of 0.3 um2 (the tree builder sizes half of
the slice's to ICGx2). That is 20 gates a slice and 2
more at the top. Each gate sits at a leaf of the tree with a buffer behind it,
and the builder balances the memory pin behind them with the registers that
write and read it (see Clock tree), so the memories' 50 ps input hold takes no
more delay cells than before.

The power that the gates save follows from sign-off's power check of release
1.2 and the activity of its workload. A memory pin that is clocked only when
enabled keeps its 1.345 pJ an edge for the enabled cycles, each gate adds its
own clock pin's energy and a buffer's, and the clock net to the memory pin
switches at the enable rate. The enable rates come from the same activity:

.. list-table:: Expected power with every memory port gated (release 1.2's power checks)
   :header-rows: 1

   * - part
     - enable rate
     - release 1.2 (mW)
     - expected (mW)
   * - slice, reorder read and write pins (16)
     - 23.2% in the slice's own run, about 25% in the top
     - 43.04
     - 9.99
   * - slice, bitmap write pin
     - 8.2%
     - 2.69
     - 0.22
   * - slice, bitmap read and state read and write pins (3)
     - 0.36%
     - 8.07
     - 0.03
   * - slice, 20 gates, their buffers and the clock nets
     -
     -
     - -0.12
   * - slice, own sign-off
     -
     - 81.02
     - 37.33
   * - top, tag table banks (2) with their gates
     - 25.0% and 24.6%
     - 5.38
     - 1.32
   * - top's own share
     -
     - 53.67
     - 49.62
   * - block, in the top's sign-off (the top's own share and four slices)
     -
     - 377.74
     - 198.94

Sign-off charges each slice in the top with the slice's own run, so the
block's figure follows the slice's own workload. Release 1.3 reads 37.31 mW
for the slice and 199.70 mW for the block (run record "Gated register file
clocks, and release 1.3"), within 0.4% of the estimate. ``scripts/power/groups.py``
computes the split, the enable rates and the estimate.

Some registers only ever loaded a constant under an enable. The two low
address bits of the read header's fourth dword and the spare bits of the tag
table entry (bits 33, 32 and 9) are now tied off in the splitter and in the
tag table's write buffer. The cell census still finds 20 at the top: tag bit 8
in the splitter, the tag pool and the tag table, which the 256 tags never set
in their 9-bit fields, the tag pool's bank bit and status bit 3 of the
configuration unit. Tag bit 8 serves ``NUM_TAGS`` up to the specification's
512, so it stays until the tag fields follow ``NUM_TAGS``, and ``tb/pending``
lists the 20.

Clocks, reset and scan
----------------------

``core_clk`` is the only clock. It enters at the middle of the west edge.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
     - setup uncertainty
     - hold uncertainty
   * - ``func``
     - 1.0 ns
     - 0
     - 30 ps
     - 8 ps
   * - ``shift``
     - 10.0 ns
     - 1
     - 30 ps
     - 8 ps

Setup closes at SS (0.63 V, 100 C). Hold closes at SS and FF (0.77 V, 0 C).
Both use 5% OCV on cells and nets.

``core_rst_n`` is synchronous and active low. It is sampled by a register at
its west pin and passes through a pipeline of six registers to every register
of the block. Only the release is staged. A low sample clears every stage on
the next edge, and the internal reset register samples the pin as well as the
pin register and the last stage, so the top's internal reset asserts on the
edge of the low sample, stays asserted through the staged release after a
one-edge pulse, and every register of the top, the port registers included,
clears on the next edge. The slices
take their reset from a tap of the top's pipeline and add two registers of
their own. They clear three edges after the top, which no port shows, and the
top and the four slices leave reset on the same edge. The path from the pin
to the internal reset register has the pin's input budget of 0.5 ns.

.. list-table:: Reset release, counted from edge 0, the first edge that samples ``core_rst_n`` high
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - top
     - slice
   * - 0
     - pin register (west edge)
     -
   * - 1
     - stage 1 (west column)
     -
   * - 2
     - stage 2 (strip, midway to the slices)
     -
   * - 3
     - stage 3
     - top register next to the slice's ``core_rst_n`` pin
   * - 4
     - stage 4
     - slice pin register
   * - 5
     - internal reset register, released
     - slice reset register, released
   * - 6
     - ready registers load 1
     -

The ready outputs therefore rise 6 cycles after edge 0, within the 8 that the
specification allows. The ``reset`` bench run fails if they rise apart or
after 8 cycles, and it passes in every sign-off run since the first (run
record "Top: first full sign-off and own checks"). The four-state reset
check (``tests/reset_x``) found ``rel_sop``, ``rel_eop`` and ``rel_err``
without a reset, and commit ef9af82 resets them. The internal reset is ORed into the enable of every
register's clock gate, because a gated flop would otherwise miss a synchronous
reset. The memories' gates take no reset term (see Memories).
The stages are placed along the strip so that no leg is longer than the
250 um wire rule below.

In mode ``shift`` every flop is a scan flop and every clock gate takes
``scan_en`` on its test enable. The layout swaps the flops for their scan
versions after the floorplan and stitches 16 chains by location after the
first placement, in each slice and at the top, and orders each run of a chain
by clock leaf once the tree stands (see Clock tree). Each top chain starts in the
west region, runs through ``u_slice0`` to ``u_slice3`` and returns to the
west region, with a lockup latch at each boundary between the top and a
slice. The return from ``u_slice3`` passes through top scan flops in the
strip, because the scan paths are timed in mode ``func`` as well. The reset
is synchronous, so it never enters the scan path. Scan enable also opens
every memory's clock gate, so in shift the memories take every edge with
enables, addresses and data from shifting flops and read and write at random,
as they did on a free clock. No chain passes through a memory, and the
memories are not cleared at reset, so their contents after a scan test are
undefined as before.

In the routed slice the 6,300 flops form 12 chains of 394 and 4 of 393, and
the four chains of 393 invert (run record "Own checks: scan shift, flat
timing and clock skew"). At the top each of the 16 chains starts in the west
region, runs through ``u_slice0`` to ``u_slice3`` with a lockup latch at
each boundary, and ends in the west region again. The scan shift check
passes through all 16 (run record "Release: RTL freeze and make signoff from
a clean checkout"). The same simulation requires every memory clock pin to
rise at each shift edge, because the test enable opens every memory gate in
mode ``shift``. On the routed netlists of release 1.4 all 20 pins of the slice
and all 87 of the top did (``tests/scan``).

Interfaces and budgets
----------------------

Every port of both levels is registered next to its pin, and every budget is
counted from the mean clock arrival at the registers. The top's budgets are
the specification's limits and are listed with the pins in the Cymophane-CRB
integration notes, sections Top ports and Slice ports.

The slice budget splits the period 0.65 ns outside the slice and 0.35 ns
inside. Inside, a port path is only the clock-to-output of a pin register and
a short wire, well under 0.35 ns. Outside, the top's path runs from its own
register next to the slice over the strip, so it gets the larger share. One
budget set holds for all four instances, since they are placed with one
orientation (R0) and one pin order.

The top keeps each leg short instead of widening the budgets. Any top path
with more than about 250 um of wire gets a pipeline register. We estimate
250 um of buffered M4 to M6 wire at about 0.3 ns at SS, which leaves room for
the registers and logic within 0.65 ns. This is an estimate.

The release grant is the exception. From the landing of ``rl_avail`` to
``rl_ready`` at the slice pins it spans the slice row, about 288 um between
the pins of ``u_slice0`` and ``u_slice3``, in one cycle. A register more
would take the latency to 16 cycles (see Throughput and latency), so the
loop is judged by the top's placed and routed timing instead. In the top's
first route every failing endpoint starts at ``rel_ready``, and none lies on
the grant loop (run record "Top: first route and the sign-off timing
groups").

Throughput and latency
----------------------

The rate target is 64 bytes a cycle in on ``cpl_`` and out on ``rel_``,
measured by the bench's sustained workload against the specification's
figures ``bench_cpl_bytes_per_cycle`` and ``bench_rel_bytes_per_cycle``.

The ``workload`` run plays five workloads from cold starts, at the run's seed
and the four after it, and prints the worst of each figure to four decimals
with the most idle completion cycles of any window. With reads returned 368 to
431 cycles after their post and the read scheduler paced to two lines a cycle
(a692718), it gives 64.0000 bytes per cycle on both streams and no idle
completion cycle at seeds 1 to 15, and also in runs four and sixteen times
longer at seeds 1 to 5 (bench of 17dae4b). Before the pacing the same run gave
63.9571 on ``cpl_`` at worst.

Reorder lines against the round trip
  A line is held from the pick of its read until its credit reaches the
  read scheduler. A traced workload run at seed 1, on the RTL and bench
  before commits b368e7b and 4b689f8, held each line 497.7 cycles on
  average (469 to 543):

  .. list-table::
     :header-rows: 1

     * - segment
       - cycles
     * - pick to the header's acceptance
       - 2.0
     * - acceptance to the host's return
       - 402.0
     * - host backlog at full link load
       - 30.5
     * - first beat to the line's turn, pipeline and reorder wait
       - 9.7
     * - waiting for ``rel_``
       - 48.5
     * - read-out to the credit at the scheduler
       - 6

  The rows as recorded add to 498.7 cycles, one more than the measured
  average. The trace is not kept, so the row that carries the difference is
  not known.

  Since then the credit takes 3 cycles (b368e7b), and the host returned reads
  2 cycles sooner, at 368 to 431 cycles (4b689f8). The credit path is as short
  as the pin registers allow: the slice sends the credit in the cycle of the
  line's memory read, and the splitter takes it through one register and
  counts a credit that arrives in the cycle of a pick. One slice holds only
  128 lines, so the full rate needs traffic spread over the four slices, and
  the workload sends successive descriptors to slices 0 to 3 in turn.

  A line is held for about the round trip plus 95 cycles, so the 512 lines
  carry the full rate only up to reads returned 385 to 448 cycles after
  their post, and the 32 KB of reorder storage does not cover the 500 ns
  round trip at full rate. With reads returned 468 to 531 cycles after their
  post the workload run gives 58.95 bytes per cycle in and 58.91 out (seed 1,
  release run of 80bf58a).

Best rate of any design at that round trip
  A read is posted only with room for all of its completions, because a
  completion beat held back for want of a line can stand on the link ahead of
  the completions that would free it. ``model/rate_bound.py`` (``make
  rate-bound``) plays the workload's host against a block that does better
  than ours at every step. It posts a read in any cycle to the slice with the
  most free lines, frees a line in the cycle of its beat once the lines ahead
  of it in its descriptor are out, and keeps no order between descriptors.
  Over cycles 10,000 to 40,000 at seeds 1 to 5 it reaches at most 61.16 bytes
  per cycle with 512-byte reads and 62.12 with 64-byte reads at the host's
  delay of 466 cycles, and the full rate only up to a delay of about 411
  cycles, against 383 for our design (``make round-trip``). The reorder wait
  sets the gap, since a line waits for the latest read ahead of it in its
  descriptor, which the host returns up to 63 cycles after the earliest. The
  rate of 64 bytes per cycle at the 500 ns round trip is therefore out of
  reach of 512 reorder lines, whatever the design.

Start-up queue and the post rate
  At full link load the read scheduler runs out of lines in every slice at
  once in most cycles, so the lines in use stay at 512. The lines that have
  arrived and wait for release then hold a level that only changes when one
  stream idles, because ``rel_`` is no faster than ``cpl_``. A trace of that
  level in runs of 1,280 descriptors (bench of 17dae4b, unpaced RTL) showed
  it settle within 3,000 cycles of a cold start at 79 lines at seed 4, with
  no idle cycle afterwards, and at 92 lines at seed 5, which then lost 12
  completion cycles over the next 60,000 as the level drained one line per
  idle cycle to 80. The level after start-up comes from the first wave: at
  the header rate of eight lines a cycle the scheduler posts all 512 lines in
  about 64 cycles, the host returns them over about 500 cycles in an order far
  from their posting order, and many lines arrive long before those ahead of
  them.

  Idle completion cycles did not grow with the run's length: 0 to 12 a
  window in runs of 320 descriptors, 0 to 14 in runs four times longer and 6
  to 21 in runs sixteen times longer, most of them in the first 10,000
  cycles. Nor did they fall with a shorter hold. A bench copy that returned
  reads 10, 20, 40 and 60 cycles sooner, which shortens every line's hold by
  as much as any segment that the design sets, still lost 5 to 32 cycles over
  seeds 1 to 5; only 100 cycles sooner, where the lines no longer bind,
  lost none. A bench copy that let the host take a read header only every
  fourth to seventh cycle lost none. The scheduler therefore waits
  ``ceil(L/2)`` cycles after a read of ``L`` lines before its next pick. The
  first wave then takes about 256 cycles, returns close to its posting order
  and leaves no queue for ``rel_``. Reads of one or two lines are not slowed.
  After a stall on ``dsc_``, ``rq_rd_ready`` or the tags, 512-byte reads
  catch up at twice the link rate. A stall on ``rel_ready`` or on line
  credits cannot be caught up, as before, since credits return at the rate
  of ``rel_``.

  .. list-table:: Worst window of five, seeds 1 to 5
     :header-rows: 1

     * - RTL
       - run length
       - ``cpl_`` bytes per cycle
       - idle completion cycles per window
     * - unpaced (17dae4b)
       - 320 descriptors
       - 63.9571
       - 0, 12, 4, 3, 5
     * - unpaced
       - 1,280 descriptors
       - 63.9887
       - 12, 1, 14, 0, 11
     * - unpaced
       - 5,120 descriptors
       - 63.9959
       - 9, 11, 6, 21, 17
     * - paced (a692718)
       - 320, 1,280 and 5,120 descriptors
       - 64.0000
       - 0 at every seed

Tags against the round trip
  A tag is held from the acceptance of its read header to the lookup of its
  read's last completion, about the round trip plus 10 cycles. ``NUM_TAGS`` is
  256 (see Size at first synthesis). With the default 512-byte reads a read is
  posted every 8 cycles at full rate, so about 60 tags are in use, and the 256
  tags cover 128 KB in flight, far above the 32 KB of reorder storage. With
  64-byte reads one read is posted each cycle. The 256 tags then cover only
  16 KB, so full rate needs a round trip under about 250 cycles instead of the
  417 or so that the reorder lines allow. With reads returned 368 to 431
  cycles after their post the ``tags`` run measures 39.59 bytes per cycle on
  ``cpl_`` and 39.28 on ``rel_`` at 64-byte reads (seed 1, bench of 1a9c272),
  with about 247 of the 256 tags in flight. The pacing of posts does not slow
  single-line reads.

Slots against descriptor size
  A slot is held from intake to retire, about the round trip plus 80 cycles
  plus the descriptor's own lines, or about 480 cycles plus ``n`` with reads
  returned 368 to 431 cycles after their post. A descriptor of ``n`` lines
  enters every ``n`` cycles at full rate, so ``(480 + n) / n`` descriptors
  are in flight. For 4 KB descriptors that is about 9, for 128-byte ones 241,
  within the 256 slots of the four slices. At the 500 ns round trip 128-byte
  descriptors need about 291 slots, so by this estimate the slots hold them to
  about 88% of the full rate, which no run measures. For 64-byte
  descriptors it is 481, so they run at about half rate. The ring writer takes one entry every two cycles in any
  ring order, which also limits 64-byte descriptors to half rate.

Release grants
  A grant reaches the output queue five cycles after the arbiter decides it
  (the ``rl_ready`` register, 2 cycles in the slice, the landing register
  and the merge register). The arbiter grants only while the queue has room
  for every beat granted and not yet in the output register, so the queue
  holds six beats to keep the stream at full rate while ``rel_ready`` stays
  high. The queue has a bypass into the output register.

The latency from the accepted ``cpl_eop`` beat to the first ``rel_`` beat
that it makes available is fixed, and the specification's limit is 16 cycles.
The path has 15 registers, so the beat is valid in cycle 15. The ``latency``
run measured 15 cycles in all eight of its cases, unaligned starts included
(run record "Slice: first full sign-off").

.. list-table:: Latency path
   :header-rows: 1
   :widths: 8 10 82

   * - register
     - level
     - content
   * - 1
     - top
     - completion input register at the pins
   * - 2
     - top
     - tag table read, with the write buffer search
   * - 3
     - top
     - line compute (read line from byte count and address, slot, reorder
       line, fold range)
   * - 4
     - top
     - distribution stage in the strip
   * - 5
     - top
     - distribution register next to the slice's ``cw_`` pins
   * - 6
     - slice
     - ``cw_`` pin register
   * - 7
     - slice
     - fold mask decode, beat written into the reorder memories
   * - 8
     - slice
     - head bitmap and filled prefix; ``rl_avail`` register loaded from the
       same result
   * - 9
     - slice
     - reorder memory read (line ``k``; an unaligned first beat reads line
       ``k + 1`` one cycle later and takes it straight from the memory
       output)
   * - 10
     - slice
     - realigner, first stage
   * - 11
     - slice
     - realigner, second stage
   * - 12
     - slice
     - ``rl_`` output register
   * - 13
     - top
     - landing register next to the slice's ``rl_`` pins
   * - 14
     - top
     - merge register, shared by the four slices
   * - 15
     - top
     - ``rel_`` output register, through the queue's bypass

The grant runs beside the data. ``rl_avail`` is at the slice pin in cycle 8,
the top lands it in cycle 9, and ``rl_ready`` is at the slice pin in cycle
10, so the beat leaves the slice in cycle 12, exactly when register 12 holds
it. This works only if the slice announces the beat from the fold-and-prefix
result in the same cycle as register 8. An announce one register later
gives 16 cycles, at the limit with no margin.

Floorplan
---------

Slice
~~~~~

The slice outline is fixed at RTL freeze from the measured netlist. Its core
area is the cell area plus the macro area over a utilization of 54%:

.. code-block:: text

   core area = (cell area + scan swap + 2,715.3 um2) / 0.54

RTL freeze is at commit b368e7b. Synthesis of the frozen slice RTL gives
19,147 cells of 3,050.4 um2 and 6,300 flops, and swapping every flop for
its scan twin adds 6,300 x 0.0729 = 459.3 um2, so the core must hold
6,225.0 um2 and is 11,527.8 um2 at 54%. The width is 584 steps of 0.144 um,
set by the 1,094 south pins, so the core is 81.936 um wide, and the height
is 11,527.8 / 81.936 = 140.69 um, which is 521.1 rows of 0.27 um. We round
to 521 rows (140.67 um), which puts the utilization at 54.01%. With a
1.08 um core margin the frozen slice outline is 84.096 by 142.83 um, a core
of 11,525.9 um2. This equals the trial outline, which the first synthesis
had derived the same way (run record "Slice: first synthesis and
placement"), so no layout moves at the freeze.

One RTL change came after the freeze, for the throughput goal: the read
scheduler's post rate of two lines a cycle (a692718, see Start-up queue and
the post rate). It adds a 2-bit counter to the splitter at the top. The
slice's RTL is as frozen, so both outlines stand.

Hold delay cells, clock buffers and repair add to the cells after placement.
In the first routed slice sign-off measured 4,149 um2 of cells, 60.4% of the
core (run record "Slice: first full sign-off").

The eight reorder memories stand in four columns of two against the north
core edge, each with a pin channel on its west side, which is the pin side in
R0. Memory ``k`` holds bytes ``8k`` to ``8k + 7`` of the line, so each
column sits over the south pins of the lanes that it serves. The bitmap and
descriptor memories are placed under the middle two columns, over the head
logic. The write, realigner and release logic fill the south part next to the
ports.

The south edge carries the beat and release ports: 34 beat and fold pins,
1,024 data pins (byte lanes west to east, the write byte then the release
byte of each lane), ``core_clk`` in the middle and 35 release pins, 1,094 in
all. They are placed two to each 0.144 um step, M5 on one track and M3 on
another, so they take 78.77 um of the 84.096 um edge (13.9 pins per um, every
third M5 track and every fourth M3 track). ``da_``, reset and scan pins are on
the west edge and ``ce_`` and ``cr_`` on the east edge, on every fourth M4
track.

Top
~~~

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 449.28 x 236.79 um, 106,385 um2, 1.90 to 1, frozen with the slice
       outline at RTL freeze (b368e7b); first drawn for the trial outline
       (run record "Top: pin list, floorplan and the strip's height")
   * - core margin
     - 1.08 um
   * - west column
     - x from 1.08 to 60.48 um
   * - slice origins (R0)
     - x = 72.000, 168.048, 264.096, 360.144 um, y = 92.880 um
   * - slice pitch
     - 96.048 um (667 steps)
   * - channels
     - 11.952 um between slices, 11.52 um between the west column and
       ``u_slice0``
   * - south strip
     - y from 1.08 to 92.88 um, 91.8 um high
   * - east margin
     - 5.04 um

The 0.144 um step is the common pitch of M3 (0.036 um) and M5 (0.048 um), so
each slice's south pins land on the top's tracks. The y origin is also on the
M4 pitch (0.048 um) and on the row height (0.27 um). The row stands against
the north core edge. The die follows the slice outline and is fixed with it
at RTL freeze: the slice's height plus the strip and both core margins gives
236.79 um, and the west column, four slices at their pitch and the east
margin give 449.28 um.

The west column holds the ``dsc_``, ``cfg_``, clock, reset and scan pins,
the splitter, tag pool and tag table, configuration, the ring writer's control
and the three ring context memories. The south strip holds the lane
registers next to their pins, the completion distribution, the release merge,
and the ring writer's datapath with the two combining memories side by side
back to back at the middle of the die, halfway up the strip. Memory A
(``rq_wr_data[255:0]``) is placed just west of the middle with its pins facing
west, and memory B (``rq_wr_data[511:256]``) is mirrored just east of it with
its pins facing east, so neither half of the posted write data crosses the
middle. The channels and the slice row east of ``u_slice0`` keep no rows,
because cells there would pull wires across the slices.

The slices own M1 to M6, and the top's M7 runs north-south. East-west wires
of the top therefore run only in the strip, on M4 and M6. We count the nets
across two cuts of the strip. Lanes 0 to 15 lie west of the channel between
``u_slice0`` and ``u_slice1``, and lanes 0 to 31 west of the middle.

.. list-table:: Nets across the strip (estimate from the port widths)
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - ``u_slice0`` to ``u_slice1``
     - middle, through a combining memory
   * - completion data and beat fields
     - 549
     - 549
   * - release data and control
     - 700
     - 546
   * - posted write data
     - 128
     - 0
   * - slice control (``da_``, ``ce_``, ``cr_``), scan and reset
     - 302
     - 212
   * - entries to the combining memories
     - 70
     - 70
   * - total
     - about 1,750
     - about 1,380
   * - M4 tracks (0.048 um)
     - 1,912
     - 937 (46.8 um blocked)
   * - M6 tracks (0.064 um), less power straps
     - 1,230
     - 1,230
   * - share of tracks
     - 56%
     - 64%

M6 loses about 14% to two 0.288 um straps every 5.4 um. The cut through a
combining memory is the tighter one, because the memory blocks M4 over 46.8 um
of the strip's height. The top's global route left 70 tracks of overflow,
confined to the edges between the memories' pins and the slice row, and the
strip was kept at 91.8 um (run record "Top: pin list, floorplan and the
strip's height"). The first detailed route left no violation (run record
"Top: first route and the sign-off timing groups").

The south edge carries 2,051 pins in the host hub's frozen order, as the pin
list in the constraints gives them. Pins come in pairs on a 0.192 um step,
M5 and M7, which is every fourth M5 track and every third M7 track (10.4 pins
per um where packed). The control group (387 pins) runs from x = 11.5 to
48.6 um under the west column. The 64 byte lanes of 26 pins each take 2.5 um
at a pitch of 5.952 um from x = 69.3 um, 4.4 pins per um on average, under
the slice row.

Power grid and IR drop
----------------------

The slice grid has M1 and M2 rails and M5 and M6 straps (M5 0.12 um and M6
0.288 um wide, every 5.4 um), with M5 straps also over the memories, which
block M1 to M4. The M6 straps are the slice's supply pins. The top has the
same lower grid in the strip and the west column, adds M7 straps (0.544 um
every 10.8 um) that land on the slices' M6, and M8 and M9 straps (1.6 um every
8 um) for power only.

The chip feeds each rail from bumps on a 50 um pitch, each with a 16 um pad
on the M9 straps. The sources for the analysis are the points of the M9
straps under each pad, so a pad feeds two straps of its rail. This is an
integration assumption and the integration notes state it.

The static drop limit is 3% per rail. It is split as 0.5% inside a slice and
2.5% at the top, since the two drops add. At 0.7 V that is 3.5 mV and
17.5 mV. We estimate 1.6 W/mm2 on average and 2.6 W/mm2 over the slice row,
about 170 mW for the die, or about 6 mA a bump on each rail over about 40
bumps.
These densities are estimates until the sustained workload gives the
activity. If the top misses its share, M8 and M9 are widened over the slice
row first.

Clock tree
----------

Each level has one tree for ``core_clk`` on RVT buffers, BUFx4 to BUFx24,
with a BUFx24 at the root. Data repair may not use the RVT buffers. Clock
nets are routed on M4 to M7 at the top and M4 to M6 in the slice, and the
tree is sized with M5's resistance, since the upper levels run there. The
tree builder puts its default non-default rule on the upper half of the
levels. The slice's clock pin lies near the middle of its south
edge (x of about 114, 210, 306 and 402 um at the top). The top's tree starts
at the west pin and takes each slice clock pin as a sink that carries the
insertion delay of the slice's timing view, so the top's registers are
balanced to the slices' own registers rather than to their clock pins. The
memories' gates are sinks of the same tree. Hung on the nearest
register leaf after the build, the memories were clocked 80 to 130 ps after
the registers' mean, against about 45 ps as sinks. Every memory of both
levels is now the sink of its own gate.

In the slice each register file pin hangs on an ICGx1 or ICGx2 at stage 5 of
the tree, with a BUFx24 at stage 6 behind it, while the registers sit 4 to 6
levels deep. Without the buffer the gated net's slew reached 149 to 290 ps,
since a register file's clock pin carries 25 fF. Release 1.3 places the 20
gates by query beside their pins and bounds the slice's tree at 20 ps of
skew, since a bound of 30 ps let the registers spread from 250.2 to 278.6 ps
and cost the top's setup path from ``rel_ready`` 11 ps (run AL). In release
1.3 the register files are clocked at 271.2 to 285.5 ps from the slice's pin
at SS and the registers at 266.9 to 289.6 ps, so every register file lies
inside the span of the registers that write and read it. Their inputs take
638 delay cells for the 50 ps hold, against 667 in release 1.2.

Before the tree is built, each of the top's 47 register clock gates moves to
the centre of the registers that it clocks, and each of the seven memory gates
moves beside its memory's clock pin. The same placement step moves the
slice's seven register gates and its 20 memory gates. The placer leaves a gate beside its
enable logic, up to 190 um away, and the gated branch then runs back across
the strip. One gate stays: the line gate, whose enable comes from the tag
table's read data. The script finds it as the gate whose enable lies in the
fan-out of a memory output. That path has a memory's 240 ps clock-to-output
and seven levels of logic, and it cannot also cross the strip. With every
gate moved, sign-off missed setup on it by 0.2 ps. The memories' own gates came
later, and the search still finds only the line gate, since no memory's read
data reaches their enables. Release 1.2 kept the tag table banks on a free
clock for the sake of the line gate's path. Release 1.3 gates them, which
clocks the banks later (the top's memories at 580.2 to 596.1 ps against
539.0 to 600.2 ps), and sign-off at SS still finds its worst setup path
elsewhere (from ``rel_ready``, +27.3 ps), so the line gate's enable keeps at
least that slack. The banks' gates save 4.0 mW.

The least insertion that the floorplan allows follows from two parts. The
west pin sits at y = 118.4 um, and the farthest slice pin (``u_slice3``) lies
about 400 um east and 25 um south of it. A BUFx24 or BUFx16f that drives
about 100 um of M5 and the next buffer takes 50 to 60 ps at SS (37 to 57 ps
in the cell and 5 to 16 ps in the wire in the release build), so the trunk
needs the root and four more levels, about 260 ps, and the nearer pins are
delayed to match it. Inside a slice, 6,299 flops and 10 register files in
leaves of at most 24 make about 263 leaves. A BUFx16f or BUFx24 drives 10 to
12 of them at about 45 ps, so the slice needs the root, two levels and the
leaves, or about 200 ps, plus about 25 ps where a clock gate stands in the
path. The least flat insertion is therefore about 480 ps at SS. Release 1.2
reached 548.3 ps in its first cut and 562.0 ps at cc2aaaa, and release 1.3
572.0 ps, since the memory gates and their buffers add a stage inside the
slice and the registers are delayed to match.

.. list-table:: The trees at SS, flat (``make clock-tables``)
   :header-rows: 1

   * - path
     - release 1.1 (7ef564b)
     - release 1.2, first cut (bb93219)
     - release 1.2 (cc2aaaa)
     - release 1.3 (6b25dc7)
   * - ``core_clk`` to the slice pins
     - 6 levels of BUFx12 and BUFx8, 340.5 to 360.9 ps
     - 5 levels up to BUFx24, 287.4 to 306.9 ps
     - 6 levels up to BUFx24, 300.4 to 324.9 ps
     - 5 levels up to BUFx24, 282.3 to 301.4 ps
   * - ``core_clk`` to the top's registers
     - 11 to 13 levels, 584.8 to 671.6 ps, gates at level 7 to 12
     - 8 to 10 levels, 524.0 to 590.7 ps, gates at level 6 to 9
     - 10 to 13 levels, 525.7 to 604.7 ps, gates at level 7 to 12
     - 10 to 13 levels, 553.3 to 620.8 ps, gates at level 7 to 12
   * - ``core_clk`` to the top's memories
     - 12 to 13 levels, 600.1 to 626.6 ps
     - 9 levels, 533.1 to 549.0 ps
     - 11 to 12 levels, 539.0 to 600.2 ps, five behind their own gates
     - 11 to 12 levels, 580.2 to 596.1 ps, all seven behind their own gates
   * - slice pin to the slice's registers
     - 4 to 6 levels, 292.1 to 309.3 ps
     - 4 to 5 levels, 240.8 to 262.2 ps
     - the same slice
     - 4 to 6 levels, 266.9 to 289.6 ps
   * - slice pin to the slice's register files
     - as the registers
     - as the registers
     - the same slice
     - 5 levels and a gate, 271.2 to 285.5 ps
   * - mean over every register and memory of both levels
     - 636.5 ps
     - 548.3 ps
     - 562.0 ps
     - 572.0 ps
   * - mean of the top's own registers and memories against it
     - 15.4 ps early (9.9 ps at FF)
     - 0.5 ps early (1.0 ps late at FF)
     - 3.8 ps early (2.5 ps early at FF)
     - 5.8 ps late (0.5 ps late at FF)

The release at cc2aaaa holds the same flow as the first cut, with the memories'
own gates. Its tree came out one level deeper and its mean insertion 13.7 ps
later, 2 ps over the job's aim of 560 ps. With the same tree and only the
repair after it changed (run record "Memory clock gates, and release 1.2 at
cc2aaaa", run AK), the mean insertion read 556.2 ps and the skew 12 ps less,
so both figures move by several picoseconds with the repair and the routes.

The port budgets count from the mean clock arrival at the registers.
Sign-off sees each slice as a macro and takes the mean over the top's own
registers, while flat timing takes it over the registers of both levels. In
release 1.1 the two lay 15.4 ps apart at SS, and the top's repair on the
extracted routes timed the ports with measured offsets. In release 1.2 they
lie within 1 ps at both corners, and the offsets are gone.

Once the tree stands, the scan chains are put in clock order. Each run of a
chain between ports, lockup latches and slices keeps its flops, and they are
regrouped by the leaf that clocks them, so that a shift path, which has no
logic, mostly starts and ends on one leaf (see Delay cells and hold repair).

Flat skew across both levels is at most 100 ps by the specification, and
this release aims at 65 ps at SS and 55 ps at FF. Our own script measures it,
since the sign-off command counts only the top's own registers.

.. list-table:: Skew budget at SS, with the parts measured on release 1.2
   :header-rows: 1

   * - part
     - budget (ps)
     - first cut (ps)
     - release 1.2 (ps)
     - release 1.3 (ps)
   * - spread inside a slice (the tree's bound is 30 ps, 20 ps in release 1.3,
       which the routed tree exceeds by 0.4 ps)
     - 20
     - 17.4
     - 17.4
     - 20.4
   * - spread of the slices' means against each other
     - 15
     - 21.4
     - 22.3
     - 19.5
   * - the top's registers outside the slices' span, early and late
     - 30
     - 27.9
     - 39.2
     - 29.7
   * - total
     - 65
     - 66.7
     - 79.0
     - 69.7

In the release the slices' span runs from 544.7 to 584.5 ps at SS. The top's
registers reach 19.0 ps before it (the lockup latches and the splitter's
output registers in the west column) and 20.2 ps after it (the 2,176
registers behind the merge's slice 0 gate, which run from x = 70 to 327 um).
The first cut missed the aim by 1.7 ps at SS and 2.8 ps at FF, and the
release misses it by 14.0 ps at SS and 12.4 ps at FF (67.4 ps), within the
specification's 100 ps. In release 1.3 the slices' span runs from 551.1 to
591.1 ps, no top register lies before it and the latest lies 29.7 ps after
it, so the skew reads 69.7 ps at SS and 60.5 ps at FF, under release 1.2's
figures and still over the aims. ``tb/pending`` lists it.

Vt policy
---------

Flops and clock buffers are RVT and logic is LVT. SLVT is loaded for repair
only and is kept to at most 35% of the cells at each level, and we aim for
25%. The data logic stays off the RVT buffers and inverters, which are kept
for the clock tree. Our own script measures the SLVT share of each level.

Verification and sign-off
-------------------------

- The interface specification and a transaction-level reference model come
  before the RTL.
- The tag and completion protocol is model-checked in Murphi (tags, split
  completions, errors, timeouts, quarantine, reset and quarantine release),
  and a second model covers the slice's bitmap pipeline (head flops,
  prefetch, fresh flags, retire). Each counterexample stands as a port-level
  case in ``tests/cases``, and the ``cex`` bench run replays them.
- The self-checking top-level testbench is written from the specification.
  Its runs are selected by ``+test=NAME`` and are listed against the review
  cases in the design review.
- The sign-off command judges each level against the specification's limits.
- Our own scripts cover the scan shift simulation through every chain, with
  every memory clock pin rising at each shift edge, the
  four-state simulation in which no control output is unknown after reset,
  flat timing and skew across both levels with extracted parasitics, the
  south pin order against the pin list, channel widths, slice origins on the
  0.144 um step, utilization and the SLVT share.
- CI runs the lock, design and bench checks, the slice flow through global
  placement with its constraint, macro and supply checks, the equivalence
  check of that netlist, and the early sign-off of each level.

Protocol decisions
------------------

The following points of the specification shape the design beyond its ports.
Each is listed with its reason, and the design review lists the case behind
it.

- Tag values. Tag index ``i`` goes on the wire as ``i + 256``, so the values
  run from 256 to 511 with 256 tags and a completion with any other value is
  unexpected. Tag bits 9 and 8 are then never both zero, as PCIe requires of
  10-bit tags.
- Tag count. ``NUM_TAGS`` is 256, which keeps the top within its size limit
  and comes nearest the planned total (see Size at first synthesis).
- Quarantine after reset. Every tag is in quarantine after reset, and the
  first three ticks come at twice the longest period that ``CPL_TIMEOUT`` can
  hold. A read posted before the reset can live for up to six ticks of the
  longest period, so a late completion for it is dropped even when software
  had set a longer timeout than the reset value. After a cold start or a link
  reset, when no completion can be on its way,
  ``COMMAND.QUARANTINE_RELEASE`` frees every quarantined tag and restarts the
  prescaler at ``P``. The quarantine rests on the system rule that every
  completion arrives within ``5P`` cycles of its read's header.
- Header formats. Read and write headers use 3 DW below 4 GB and 4 DW above,
  as PCIe requires.
- Bitmap clear. The bitmap memory's one write port serves the folds, so there
  is no clear write. Allocation sets a fresh flag of the slot, a fold for a
  fresh slot writes the whole word, and a read of a fresh slot gives zeros.
  Allocation reaches the slice at least 10 cycles before the earliest fold
  for the slot.
- Release handshake. The slice announces beats on ``rl_avail`` and the top
  grants them on ``rl_ready``. A granted beat arrives exactly 2 cycles after
  the grant at the slice pin, and the top grants at most one beat a cycle
  over the four slices, so one merge register serves them all and the merge
  needs no buffer per slice. The output queue holds six beats, because a
  grant takes five cycles to reach it (see Release grants).
- Error lines. A line marked with an error is released as zero bytes, and
  every beat that carries one of its bytes has ``rel_err`` set, so the slice
  keeps an error mark per reorder line. A poisoned write sets it, a clean
  write clears it, and an error fold sets it on the lines of its range that
  have not arrived.
- Error folds. The top sends a read's error fold only between completions
  of that read, never between the beats of one. A line that is written but
  not yet folded counts as arrived in any slot but the head, so a fold in
  between could retire the slot under the completion.
- Timeout folds. A tick times out at most ``P + 1`` reads while ticks come
  ``P`` apart: the ``P`` accepted in one period and one that the tick before
  skipped. A completion beat can arrive in every cycle. The tag pool
  therefore times out every tag in the cycle after the tick. A window of 32
  tags with new timeouts is marked current, or later while other windows are
  current, and the later windows become current once none is. The lowest
  current window is chosen a cycle ahead, and when the drain register runs
  empty all owed tags of that window move into it at once and leave it one a
  cycle, the first fold five cycles after the tick. No cycle is lost between
  windows or at the move from later to current. While a fold waits,
  ``cpl_ready`` is low for at most 16 cycles in a row, so a link that never
  idles still leaves 16 fold cycles in 17. No tag is issued while a fold is
  owed, because otherwise reads could time out faster than that and the wait
  would grow with the tag count instead of the period.
- Fold bound. No tag is issued while a fold is owed, so once folds are owed
  only the reads accepted before that can still time out: those of the
  three ticks whose periods had ended, ``3P + 1`` at most (the ``P`` of each
  period and one read that a tick skipped), and the few headers already on
  their way. The folds run one a cycle from five cycles after the first of
  these ticks until all are done, so no read waits longer than the whole
  chain, about ``3P + 10`` cycles after its tick on an idle link and 17/16 of
  that on a link that never idles. The order by window does not shorten
  this bound, since a window captured ahead of a read's own can take the
  next ticks' reads with it. The specification therefore states ``3P + 16``
  and ``13P/4 + 16``. A probe of the tag pool in the timeout-fold bench, and
  in a copy of it with busy links at P = 16 and 64, measured at most
  ``P + 5`` and ``P + 25`` (run record "Timed-out read folds, the reset
  edge, and release 1.4"), and a cycle model with tags placed against the
  order reached 53 cycles at P = 16 and 105 at P = 32 (design review, RT-7).
  A tag-by-tag order would hold about ``P + 8`` and ``5P/4 + 16``, but its
  class bits cost about 1,200 cells, which the top's size limit of 54,000
  cells does not leave. A lookup in the tick's own cycle skips the tag, and
  from the next cycle a lookup finds the read timed out.
- Ring size. The block cannot see how far the host has read a ring, so it
  has no consumer index and does not check for overflow. The driver of the
  DMA read engine both posts the descriptors and consumes the entries, and it
  keeps the descriptors outstanding on a queue within the size of its ring.
- Ring enable. Only a change of an enable bit from 0 to 1 starts a ring, at
  entry 0 with phase 1, so a write of ``RING_ENABLE`` leaves the rings that
  are already running alone. The host finds new entries by their phase bit,
  so software clears the ring's memory before enabling it. Software disables
  a ring only once all its entries are written, and entries discarded at a
  disable are counted.
- Sustained workload. One slice holds only 128 of the 512 reorder lines, and
  an unaligned 4 KB descriptor needs 65 completion beats for 64 release
  beats. Full rate is therefore specified for traffic spread over the slices
  and for 4 KB descriptors at 64-byte aligned addresses. The workload sends
  successive descriptors to slices 0 to 3 in turn with a random queue within
  each slice.
- Latency. The top registers each slice port next to the slice, which puts
  15 registers on the path against the specification's limit of 16 (see
  Throughput and latency).

Size at first synthesis
-----------------------

The specification estimates 22,000 cells a slice and 18,000 at the top. The
locked limits plan 44,000 and 36,000, twice each estimate, because synthesis
settings alone move the count by about half. These planned sizes are
ceilings, not targets that the design misses. The sign-off size check
accepts a synthesized netlist of up to 1.5 times the planned size, 66,000
cells a slice and 54,000 at the top.

Both levels were synthesized at full size, the top with the slices as black
boxes. The top's counts are logic cells without buffers and ties, from its
synthesis at each value of ``NUM_TAGS`` (run record "Size at first synthesis
and the tag count"). The slice's count is the cells after synthesis in its
sign-off run.

.. list-table:: Cells at first synthesis
   :header-rows: 1

   * - level
     - estimate
     - planned size
     - first synthesis
   * - ``crb_slice``
     - 22,000
     - 44,000
     - 19,126, of them 6,300 registers (run record "Slice: first full
       sign-off")
   * - ``crb_top``, 512 tags, before the rework
     - 18,000
     - 36,000
     - 64,118
   * - ``crb_top``, 512 tags
     - 18,000
     - 36,000
     - 58,078
   * - ``crb_top``, 384 tags
     - 18,000
     - 36,000
     - 53,260
   * - ``crb_top``, 256 tags
     - 18,000
     - 36,000
     - 49,609
   * - block with four slices, 512, 384 and 256 tags
     - 106,000
     -
     - about 134,600, 129,800 and 126,100

The rework held register stages inverted where their output feeds the next
stage, and shared one merge register between the slice pairs.

The slice came in under its estimate, so the whole excess is the top's.
Three causes were named at first synthesis, and the census of the release
netlist below gives their figures:

- The kit's flops have an inverted output only, so a register whose
  polarity synthesis keeps costs about two cells, a flop and an inverter.
  5,628 of the top's cells (10.7%) are inverters straight after a register.
- The release merge holds six queue beats of 544 bits, 3,264 registers,
  because a grant takes five cycles to reach the queue, where the estimate
  counted about four.
- The tag pool keeps the state and age of every tag in flops, so the top
  grows with ``NUM_TAGS``. At 256 tags the pool has 1,211 registers and
  8,660 logic cells, 18.7% of the top.

The census also shows a broader cause, of which the merge queue is a part.
The top's registers alone, 19,405, exceed its whole estimate, and 11,104 of
them hold 512-bit beats. The top's registers on the latency path (registers
1 to 5 and 13 to 15, see Throughput and latency) are each 512 or 544 bits
wide, and registers 5 and 13 stand once per slice, which makes 7,328. The
merge queue adds 3,264 and the posted write register 512.

At 512 tags the top fails its limit even after the rework, by about 4,100
cells. 384 and 256 tags both fit, and 256 gives the total nearest the
planned 106,000 within the requirements' range of 256 to 768, of which the
two 256x34 banks hold 512 at most, so ``NUM_TAGS`` is 256 (commit ef9af82). At the default 512-byte
reads the 256 tags cover 128 KB in flight, four times the 32 KB of reorder
storage, so they never bind. At 64-byte reads they cover 16 KB, which keeps
the full rate only while the round trip stays under about 250 cycles instead
of about 417 (see Throughput and latency).

The frozen outline (see Floorplan) rests on the synthesis of the frozen RTL
(b368e7b). The die areas of both levels, 12,011.4 um2 for the slice and
106,385 um2 for the top, are goals in the sign-off configurations from the
freeze on.

Cells at the release
~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 (7ef564b) synthesizes to 51,759 cells at the top and
19,147 in the slice, and the routed databases hold 76,812 and 23,787 placed
cells (release build of 7ef564b, ``make signoff`` from a clean clone). Release
1.0 (1c4c3ba) synthesized to 52,718 and 19,147 and routed to 93,880 and
27,653. ``make cell-census`` reads the synthesized netlists and routed
databases of a build as they stand and writes the tables below to
``build/crb_top/census``. The figures here come from its run in the release
run of 7ef564b, and those of release 1.0 from its run on the release build of
1c4c3ba.

Release 1.1 removes the registers that loaded a constant (see below): 146 at
the top and one in the slice. The top's cells fall by 959, most of them in
the ring writer (693) and the splitter (63); the tag pool's 213 fewer cells
come from how synthesis and the census share out logic, since its RTL is
unchanged. The slice has 19,147 cells as before, with 6,299 registers against
6,300.

Synthesis writes a flat netlist. Registers, clock gates and memories keep
their RTL instance paths in it, but logic cells get made-up names, so the
census gives each logic cell the unit whose registers, clock gates or
memories its output reaches through logic. A cell that reaches two or more
units is counted as shared. One that reaches only ports, slice pins or the
slice's memories takes the unit of the registers that feed it. Clock gates
count with their unit.
The slice registers its ports inside its units, so ``crb_slice`` itself holds
only its two reset registers. The specification gives only each level's
total, so the table gives each unit's share of its level's synthesized cells
instead of a share of the estimate.

.. list-table:: Synthesized cells by unit (release build of 7ef564b; cells of release 1.0 from its build of 1c4c3ba)
   :header-rows: 1
   :widths: 34 7 10 10 10 14 15

   * - unit
     - level
     - cells
     - cells in 1.0
     - registers
     - inverters after a register
     - share of the level
   * - ``crb_cfg``
     - top
     - 4,091
     - 4,106
     - 948
     - 495
     - 7.9%
   * - ``crb_splitter``
     - top
     - 6,783
     - 6,846
     - 2,655
     - 887
     - 13.1%
   * - ``crb_tag_pool``
     - top
     - 9,658
     - 9,871
     - 1,211
     - 652
     - 18.7%
   * - ``crb_tag_table``
     - top
     - 897
     - 895
     - 205
     - 169
     - 1.7%
   * - ``crb_cpl_steer``
     - top
     - 5,502
     - 5,508
     - 4,446
     - 769
     - 10.6%
   * - ``crb_merge``
     - top
     - 12,223
     - 12,242
     - 6,646
     - 608
     - 23.6%
   * - ``crb_ring_writer``
     - top
     - 11,608
     - 12,301
     - 3,130
     - 1,590
     - 22.4%
   * - ``crb_reset_pipe``
     - top
     - 19
     - 19
     - 10
     - 5
     - under 0.1%
   * - credit registers of ``crb_top`` (``cr_line_q``, ``cr_slot_q``)
     - top
     - 16
     - 16
     - 8
     - 0
     - under 0.1%
   * - logic shared by two or more units
     - top
     - 876
     - 877
     - 0
     - 317
     - 1.7%
   * - constant port drivers (``scan_out``, fixed ``rq_rd_hdr`` and ``rq_wr_hdr`` bits)
     - top
     - 86
     - 37
     - 0
     - 0
     - 0.2%
   * - total
     - top
     - 51,759
     - 52,718
     - 19,259
     - 5,492
     - 100%
   * - ``slc_write``
     - slice
     - 2,850
     - 2,844
     - 906
     - 713
     - 14.9%
   * - ``slc_bitmap``
     - slice
     - 1,599
     - 1,632
     - 362
     - 167
     - 8.4%
   * - ``slc_desc``
     - slice
     - 1,450
     - 1,451
     - 444
     - 357
     - 7.6%
   * - ``slc_release``
     - slice
     - 12,818
     - 12,819
     - 4,585
     - 1,811
     - 66.9%
   * - reset registers of ``crb_slice``
     - slice
     - 2
     - 2
     - 2
     - 0
     - under 0.1%
   * - logic shared by two or more units
     - slice
     - 410
     - 382
     - 0
     - 157
     - 2.1%
   * - constant port drivers (``scan_out``)
     - slice
     - 18
     - 17
     - 0
     - 0
     - 0.1%
   * - total
     - slice
     - 19,147
     - 19,147
     - 6,299
     - 3,205
     - 100%

The routed census sorts each cell by the step that made it, which the router
records in the instance name, and it fails on a cell that fits no kind.
Memories, slices, taps, end caps, fill and decaps are left out of the table:
at the top 7 memories, 4 slices, 6,299 taps and end caps and 171,898 fill and
decap cells, and in the slice 10 memories, 3,346 taps and end caps and 32,217
fill and decap cells (release 1.0: 179,873 and 33,321 fill and decap cells).

.. list-table:: Placed cells by kind, routed databases (release builds of 7ef564b and, for 1.0, 1c4c3ba)
   :header-rows: 1
   :widths: 32 12 10 12 12 10 12

   * - kind
     - ``crb_top``
     - share
     - top in 1.0
     - ``crb_slice``
     - share
     - slice in 1.0
   * - logic from synthesis
     - 32,046
     - 41.7%
     - 32,251
     - 12,751
     - 53.6%
     - 12,725
   * - logic rebuilt by timing repair
     - 601
     - 0.8%
     - 1,193
     - 44
     - 0.2%
     - 40
   * - registers (scan flops)
     - 19,259
     - 25.1%
     - 19,405
     - 6,299
     - 26.5%
     - 6,300
   * - clock gates
     - 47
     - 0.1%
     - 47
     - 7
     - 0%
     - 7
   * - clock tree buffers
     - 1,619
     - 2.1%
     - 1,793
     - 392
     - 1.6%
     - 347
   * - hold delay cells and buffers
     - 11,476
     - 14.9%
     - 23,121
     - 1,316
     - 5.5%
     - 4,983
   * - repair buffers (setup, slew, wire length)
     - 9,262
     - 12.1%
     - 13,470
     - 1,364
     - 5.7%
     - 1,688
   * - port buffers
     - 2,122
     - 2.8%
     - 2,149
     - 1,037
     - 4.4%
     - 985
   * - lockup latches
     - 80
     - 0.1%
     - 80
     - 0
     - 0%
     - 0
   * - tie cells
     - 300
     - 0.4%
     - 371
     - 577
     - 2.4%
     - 578
   * - placed cells
     - 76,812
     - 100%
     - 93,880
     - 23,787
     - 100%
     - 27,653
   * - delay cells among them (hold cells and every other HB cell)
     - 11,479
     -
     - 28,636
     - 1,405
     -
     - 6,255
   * - cell area of the placed cells (um2)
     - 12,735.8
     -
     - 13,754.6
     - 3,917.5
     -
     - 4,146.0

The logic changes little in layout. In release 1.1, 32,046 of the top's logic
cells keep their names from synthesis in the routed top and timing repair
rebuilt others into 601 cells (release 1.0: 32,251 and 1,193). The layout
adds about 25,000 cells to the top's synthesized netlist, mostly hold delay
cells (11,476) and repair buffers (9,262), against about 41,200 in release
1.0. Of all the top's placed cells, 11,479 are delay cells, 3 of them among
the repair buffers; the slice holds 1,405, 89 of them among its port buffers.
Registers take 55.1% of the top's placed cell area (51.4% in release 1.0).

No cell of either netlist lacks a path to an output port, a memory or a
slice. The census finds one group of cells that serves no function: 146
registers of the top and one of the slice load a constant, which a tie cell
would give as well. They are 74 bits of ``u_ring_writer.s2_entry_word`` (the
zero fields of the completion entry), 48 bits of
``u_ring_writer.out_header_n`` (fixed fields of the write header), 24 bits of
the splitter's ``current_read`` (six in each of its four read generators)
and one bit of the slice's ``u_release.al_low``. Synthesis keeps them because
it keeps every register of the RTL, and the layout puts a tie cell before
each of the top's, so they cost 292 of the top's placed cells. The same
registers load a constant in the release build of 0631a05. Release 1.1
removes them (817ed85): the stage-2 entry word is rebuilt from its live
fields, the write header keeps registers for its variable fields only, a
read's next start keeps its line bits, and byte 0 of the release
realigner's low-line mask is a constant. The top then synthesizes to 51,759
cells with 19,259 registers and the slice to 19,147 cells with 6,299, and
the census finds no register that loads a constant. A few registers still
hold a constant under an enable, which the census rule does not catch, such
as the two low bits of the splitter's ``out_dw3_n`` and the constant bits of
its ``entry_data``. They stay in release 1.1.

Delay cells and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's routed layouts hold 28,636 delay cells at the top and 6,255 in
the slice. We count as delay cells every cell of hold repair and every delay
cell (HB) that another step placed or sized. ``make cell-census`` also times
each level's database from before hold repair at FF and SS with no margin,
puts every endpoint under the flow's 20 ps margin into a class, and traces
each delay cell of the routed database forward to the first such endpoint
that it reaches. A cell that reaches none was placed for an endpoint that met
the margin before repair and missed it later. A build of release 1.0, whose
clock tree stage repaired hold as well, is read from that stage's database
with its hold cells taken out again (216 of the top's 10,884 stay, in front
of the port buffers that repair may not touch).

.. list-table:: Hold endpoints and delay cells, release build of 1c4c3ba (slack before repair, ps; skew of the worst pair, launch to capture)
   :header-rows: 1
   :widths: 24 8 14 14 8 11 11 10

   * - class
     - endpoints
     - FF worst / median
     - SS worst / median
     - skew
     - delay cells at the tree
     - delay cells later
     - other delay cells
   * - ``crb_top``: scan shift paths and lockup latches
     - 7,608
     - -26.4 / 6.1
     - -6.3 / 13.6
     - -58.1
     - 11,853
     - 609
     - 172
   * - registers in one unit
     - 2,012
     - -13.0 / 7.3
     - -3.3 / 15.0
     - -48.6
     - 2,961
     - 1,877
     - 2,274
   * - slice output pins to registers
     - 14
     - 9.0 / 16.7
     -
     - -153.8
     - 57
     - 2,065
     - 1,974
   * - input ports (``cpl_``, ``dsc_``, ``cfg_``, ``rq_``, scan, reset)
     - 781
     - -55.9 / -33.1 (``cpl_``)
     - -86.3 / -60.6
     -
     - 2,276
     - 5
     - 62
   * - output ports (``rq_``, ``cfg_``, ``rel_``, scan)
     - 2
     - 18.9 / 19.8
     -
     -
     - 6
     - 1,063
     - 380
   * - memory inputs
     - 188
     - -20.4 / 8.5
     -
     - -33.9
     - 264
     - 84
     - 173
   * - slice input pins, clock gates, other
     - 0
     -
     -
     -
     - 0
     - 1
     - 480
   * - ``crb_slice``: scan shift paths
     - 2,950
     - -9.8 / 8.8
     - 15.5 / 18.7
     - -39.1
     - 3,385
     - 52
     - 5
   * - memory inputs
     - 460
     - -26.1 / -6.9
     - 18.6 / 18.6
     - -32.4
     - 788
     - 124
     - 88
   * - input ports (``cw_``, ``da_``, ``ce_``, scan, reset)
     - 208
     - -14.0 / 1.8 (``cw_``)
     - -29.4 / -11.3
     -
     - 377
     - 200
     - 330
   * - registers, output ports, other
     - 34
     - 12.1 / 15.4
     -
     - -24.2
     - 45
     - 12
     - 849

"At the tree" counts the cells that reach an endpoint under the margin before
the tree stage's repair, "later" those that reach only endpoints that met it
then, which the global route stage and the padding of narrow ends placed.
"Other" counts the delay cells of setup repair (4,971 at the top, 499 in the
slice), of slew and length repair (544 and 2) and the slice's port buffers
sized to a delay cell (771). These were taken as the smallest buffer for a
side branch, not for hold.

The census names five causes.

- Scan shift paths are three quarters of the top's endpoints and four fifths
  of the slice's. A chain was stitched by place before the tree, so one flop
  and the next were on different leaves, and a shift path, which has no
  logic, kept about 6 ps at FF against the skew between two leaves.
- Repair was repeated. At global route, setup repair sized 5,013 cells of
  the top again and took out 172 buffers, and hold repair then found 4,474
  endpoints and inserted 10,768 cells more. 5,704 of the top's delay cells
  serve endpoints that met the margin at the tree stage.
- The delay cells were open to setup and slew repair from the tree stage
  on, which took 5,515 of them at the top as small buffers.
- The router's hold repair also pads ends that meet the margin narrowly.
- Input ports have a minimum delay of 0 against the register nearest the
  mean clock arrival. The top's registers see the clock 560 to 620 ps after
  the port at SS, since they are balanced to the slices' registers, and the
  5% derate on the two clock paths, which share little, takes about 50 ps.
  Each ``cpl_`` input needs three to four delay cells.

The memories' 50 ps hold is met with about 350 delay cells at the top and
900 in the slice, where the register files are clocked about 30 ps after the
registers that feed them. Register-to-register paths in one unit see up to
50 ps of skew at the top. Neither was changed for release 1.1.

Release 1.1 changes the layout as follows. Each change has its reason in the
script that makes it.

- After the tree, each run of a scan chain between ports, lockup latches and
  slices is regrouped by clock leaf, and the next leaf is one that the clock
  reaches no later than the present one where one of the next six is (scan
  order in the clock tree stage). Shift paths within one leaf rose from
  7,037 to 12,385 of 19,259 at the top and from 2,483 to 5,146 of 6,299 in the slice.
- Hold is repaired once, at global route, after the last setup repair, and
  keeps the setup margin. The delay cells serve hold repair alone.
- Ends that meet the margin get no padding (the tool option stands in
  ``tools/``).
- On the top's extracted routes the constraints are read again and setup and
  hold repaired with 5 ps of hold margin. The register nearest the mean
  arrival moves with the routed tree, and with it every port's slack: in a
  trial run without this step sign-off found 220 to 280 input ports short of
  hold by up to 28 ps, where the flow had read -1.8 ps.
- Before routing, ``rel_ready`` is timed 20 ps later and the clock gates'
  enables against 20 ps more setup uncertainty, since both lost that much
  between global route and the extracted routes in trial runs.
- On the extracted routes the top times the inputs' setup 16 ps and the
  outputs' hold 10 ps later than sign-off, as flat timing counts the port
  budgets (see Clock tree), and takes out hold cells that stand on a setup
  miss with hold to spare (7ef564b). The release run of e442650, without
  this step, missed flat timing by 4.3 ps of setup and 2.3 ps of hold.

The flow's hold margin stays at 20 ps. Measured per endpoint on the release
build of 1c4c3ba, the top's FF hold slack on the extracted routes fell short
of its global-route estimate by 16.2 ps at the 0.1th percentile and by
26.3 ps at most, the slice's by 8.1 and 16.5 ps, and sign-off read the top
3.9 ps better than the flow's extraction (run record "Cell recovery: delay
cells and hold repair, and release 1.1"). The 5 ps on the routes covers that
last gap. The uncertainty, derates, modes and port budgets are unchanged.

.. list-table:: Release 1.0 against release 1.1, routed databases (release builds of 1c4c3ba and 7ef564b)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
   * - delay cells at the top
     - 28,636
     - 11,479
     - at most 14,300
   * - placed cells at the top
     - 93,880
     - 76,812
     - at most 80,000
   * - delay cells in the slice
     - 6,255
     - 1,405
     - at most 3,100
   * - placed cells in the slice
     - 27,653
     - 23,787
     - at most 24,500
   * - the top's power in sign-off
     - 393.5 mW
     - 392.5 mW
     - under 393.5 mW
   * - the top's static drop, VDD / VSS
     - 2.4064% / 2.3156%
     - 2.4086% / 2.3160%
     - at most 2.41% / 2.32%
   * - hold endpoints under 20 ps before repair, top and slice
     - 10,605 and 3,652
     - 7,152 and 1,414
     -

The run record "Cell recovery: delay cells and hold repair, and release 1.1"
gives the delay cells of each class in both releases. The census of release
1.1 reads the global route stage's database before hold repair, that of
release 1.0 the tree stage's with its hold cells taken out, so the slack
before repair of the two is not compared. The top's drop meets its target
at the two decimals that the target gives, and reads 0.002 points higher on
VDD than release 1.0's.

The targets are those of the cell recovery, held by ``make census-targets``
in ``make signoff``, not limits of the specification.

Risks
-----

- The grant loop spans about 288 um of the slice row in one cycle. The top's
  routed timing covers it. The top's setup slack is +14.6 ps in release 1.1
  (+35.4 ps in release 1.0), on the path from the tag table's read data to a
  clock gate's enable, which needs the gates kept off the DC variants.
- The sustained workload runs at full link load with the 512 lines in use
  all the time, so the rate rests on the pacing of posts at start-up (see
  Start-up queue and the post rate). A cold start at the header rate lost 0
  to 21 completion cycles a run. No run measures a cold start of one- and
  two-line reads at full load, which the pacing slows least.
- With 256 tags, 64-byte reads run at 39.59 bytes a cycle on ``cpl_`` with
  reads returned 368 to 431 cycles after their post (``tags`` run). At
  64-byte reads the two tag table banks also run at full port load.
- The top synthesizes to 52,248 cells in release 1.2, 1,752 under the size
  check's bound of 54,000, so its RTL has little room to grow.
- The slice's routed cells, taps and memories fill 58.4% of its core in
  release 1.1 (60.4% in release 1.0) against the 54% of the frozen netlist,
  so the outline has some room for later growth. A larger slice would widen
  the slices to keep the die near 2 to 1.
- The routed clock skew moves by more than the trees differ: two trials
  with the same tree and a different repair after it read 79.0 and 66.8 ps
  at SS. Release 1.2 reads 79.0 ps against its aim of 65 ps, with the merge's
  strip-wide slice 0 branch latest, and the specification's 100 ps leaves
  21 ps.
- The top's own registers meet the mean over both levels within 1 ps, so the
  paths from slice outputs to the top's registers take about 1,400 delay
  cells that release 1.1's earlier registers did not need.
- The latency has one cycle of margin, and only if the slice announces a beat
  in the cycle of its fold.
- The top's IR share depends on the chip's bump pitch, which the integration
  notes state as an assumption. The top's sign-off IR reads 2.41% (VDD)
  against its 2.5% share in release 1.2, as in releases 1.0 and 1.1, so
  little margin is left on VDD. VSS fell from 2.32% to 1.48% once the ring
  context memories were clock gated (run record "Memory clock gates, and
  release 1.2 at cc2aaaa").