Cymophane-CRB design review
===========================

Cases DR-1 to DR-15 and SR-1 to SR-5 come from two reviews of the plan, in
which concrete situations were worked through it: areas and pin counts
against the floorplan, budgets across the boundary and the corners, the clock
and power plans, and the design's hazards. Cases SP-1 to SP-10 come from a
review of the same kind of the specification's later changes, and MF-1 to
MF-6 are the findings of the protocol models. MG-1 to MG-3 and RG-1 to
RG-6 come from reviews of the memories' clock gates in releases 1.2 and 1.3,
and RT-1 to RT-7 from two reviews of the timeout folds and the reset edge.
A fix stands in the
Cymophane-CRB interface specification or in the Cymophane-CRB plan unless its
case says otherwise.

The last column names the runs that aim at each case. They are the runs of
the top-level testbench and its unit benches (testbench notes, sections Runs
and Unit testbenches), the four-state reset check in ``tests/reset_x``, the
protocol models in ``model/`` and the layout runs, whose records are in
``runs/``. Naming a run says that it aims at the case, not that it passes.

Run status
----------

Release 1.4 (commit 80bf58a) mends the fold of timed-out reads, the hold of
``cpl_ready`` while folds wait and the ports in reset (cases RT-1 onwards),
and runs the locked testbench's workload at the 500 ns round trip. Its ``make
signoff`` from a clean clone gave SIGNOFF PASS at the slice and SIGNOFF OPEN
at the top, whose only failing checks are the two rate goals at that round
trip (58.95 and 58.91 bytes a cycle against 64), with flat timing at setup
+32.8 ps (SS) and hold +6.8 ps (FF). The clock skew steps fail on a mean
insertion of 566.7 ps, the census targets on the slice's delay cells and 19
constant registers of the top, and release 1.3's targets on the top's setup
slack (+18.4 against +25 ps) and placed cells (76,779 against 74,833);
``tb/pending`` lists them (run record "Timed-out read folds, the reset edge,
and release 1.4"). Every unit bench passes, the tag pool's included.
Release 1.3 (commit 728cb57) holds release 1.2's function and testbench,
and clocks every register file port of the slices and both tag table banks
through gates of their own (cases RG-1 onwards). Its ``make signoff`` from a
clean clone gave SIGNOFF PASS at both levels, with flat timing at setup
+24.2 ps (SS) and hold +8.0 ps (FF), and the block's power fell from 377.74
to 199.70 mW. The clock skew steps fail on a mean insertion of 572.0 ps
against release 1.2's 562.0 ps, and the census targets on the slice's delay
cells and 20 registers of the top that hold a constant; ``tb/pending`` lists
them (run record "Gated register file clocks, and release 1.3").
Release 1.2 (commit cc2aaaa) holds release 1.1's function and testbench,
rebuilds the clock trees of both levels and clocks the ring writer's five
memories through gates of their own (cases MG-1 to MG-3). Its ``make
signoff`` from a clean clone rebuilt both levels and gave SIGNOFF PASS at
both, with flat timing across both levels at setup +27.2 ps (SS) and hold
+5.7 ps (FF) among its own checks. Two own checks fail on the release's own
targets, not on the specification: flat skew of 79.0 ps at SS and 67.4 ps at
FF against aims of 65 and 55 ps (the specification's limit is 100 ps) with a
mean insertion of 562.0 ps against 560, and the census targets (1,495 delay
cells in the slice against release 1.1's 1,405); ``tb/pending`` lists them
(run record "Memory clock gates, and release 1.2 at cc2aaaa"). Its first cut
(commit bb93219) signed off in the same way but missed the power and VSS drop
targets (run record "Clock trees of both levels, and release 1.2").
Release 1.1 (commit 7ef564b) holds the recovered layout
of both levels, and its ``make signoff`` from a clean clone passed at both
levels with every own check passing (run record "Cell recovery: delay cells
and hold repair, and release 1.1"). Release 1.0 (commit 1c4c3ba) holds the
paced posts of the read scheduler (a692718, case SP-10) and passed in the
same way (run record "Closure: throughput at every seed, the post rate, and
release 1.0"). All twelve runs of the top's testbench pass in all five
release runs' sign-off on the RTL and on both netlists, as do those of
release 1.4 with the workload at the longer round trip.

First and second review of the plan
-----------------------------------

.. list-table:: Review cases
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - fix or reason
     - runs
   * - DR-1. Descriptors with a bad length or a page crossing held reorder
       lines that never came back, and the splitter stopped. A 4096-byte
       descriptor at byte 32 spans 65 lines.
     - serious
     - No page rule, since reads cut at the read size never cross a page. A
       bad length takes a slot and no lines and retires with an error entry.
       Line 64 has its arrival bit in a flop column.
     - ``descriptors``: unaligned 4 KB, page-crossing, length 0 and
       over-4096 descriptors mixed into traffic. ``random`` adds lengths 0
       and 5000. The slice's unit bench counts folds of line 64.
   * - DR-2. A flush after two entries sent the whole line, so the host saw
       two old entries again with the current phase.
     - serious
     - A posted write carries exactly the entries formed since the line was
       last written.
     - ``rings``: flushes after one, two and three entries with refills,
       checked against the bench's host ring. The ring writer's unit bench
       also laps a ring three times.
   * - DR-3. Lines held for a whole descriptor and one intake stream gave
       well under 64 bytes a cycle.
     - serious
     - Lines are taken per read at post and returned at read-out. Each slice
       has an intake queue of four and the scheduler is round robin.
     - ``workload``: five workloads from cold starts at seeds 1 to 5, judged
       at their worst to four decimals. The figures with paced posts are
       under SP-10.
   * - DR-4. A poisoned first completion of a split read closed the read,
       and the later completions wrote into newer descriptors.
     - serious
     - A poisoned completion folds only its own lines. Only a status other
       than SC, a completion without data or a timeout ends a read.
     - ``errors``: poisoned completions in the middle of split reads, and
       poison, UR and CA at random under traffic. The slice's unit bench has
       poisoned and error folds.
   * - DR-5. A reset with reads outstanding reissued a tag whose old
       completion then filled the new read.
     - serious
     - Every tag is in quarantine after reset (lengthened by SR-2), and
       ``cpl_`` beats are dropped until the first ``cpl_sop``.
     - ``model/tag_protocol.m``, with reset. ``reset``: resets with 60 reads
       outstanding and a completion cut in the middle, returns the old
       completions afterwards and expects each to be dropped.
   * - DR-6. A last completion looked up in the cycle of its tag's timeout
       freed the tag twice.
     - serious
     - Freeing and timeout are one transition of the tag's state. In the
       same cycle the completion wins.
     - ``model/tag_protocol.m`` (see MF-2). ``timeouts``: the last
       completion is swept across the tick at ``P = 16`` until both outcomes
       are seen, followed by tag churn that would catch a tag issued twice.
   * - DR-7. Flops behind a closed clock gate kept their values through a
       synchronous reset.
     - serious
     - The internal reset is ORed into the enable of every clock gate.
     - ``tests/reset_x``, which found the release sideband without reset
       (fixed in commit ef9af82). ``reset`` checks every ring's first entry
       after a reset in mid-traffic.
   * - DR-8. Closing the ``rel_ready`` loop in the slices needed a queue of
       about nine beats.
     - minor
     - The loop closes at the merge's arbiter, and the queue holds only the
       beats granted and in flight (six), with a bypass.
     - ``backpressure``: ``rel_ready`` toggled at random and held low for a
       long stretch. The merge's unit bench has full rate, random
       backpressure and a long stall. The queue's cost is in the plan,
       section Size at first synthesis.
   * - DR-9. Decoding the fold range, ORing it in and finding the prefix in
       one cycle would not close.
     - minor
     - The slice decodes the fold mask and registers it first.
     - The slice's routed timing at SS, +64.4 ps of setup slack in the
       release run. The register files have a typical view only, so the
       figure is an estimate.
   * - DR-10. The latency budget left out registers.
     - minor
     - Every register is listed (15 in the plan, limit 16).
     - ``latency``: 15 cycles in all eight cases (run record "Slice: first
       full sign-off").
   * - DR-11. The south strip carried more nets across its worst cut than
       it had tracks on M4 and M6.
     - serious
     - A strip of 91.8 um, the combining memories and the ring writer's
       datapath at the middle, M5 and M6 straps in the strip. The plan
       counts about 1,750 nets against 3,142 tracks at the tightest channel
       cut.
     - The top's global routes (run record "Top: pin list, floorplan and the
       strip's height"): 70 tracks of overflow, confined to the memory pin
       edges. The release run's global route left 237 tracks of overflow
       and its detailed route no violation, and sign-off's routing check
       passed (run record "Release: RTL freeze and make signoff from a clean
       checkout").
   * - DR-12. With one source point per bump, the top's drop exceeded its
       2.5% share.
     - serious
     - Sources on the M9 straps under each 16 um pad, with the bump pitch
       stated in the integration notes. M8 and M9 are widened over the
       slice row if needed.
     - Sign-off IR in the release run: the slice 0.31% on VDD and 0.29% on
       VSS against 0.5%, the top 2.40% and 2.33% against 2.5% (run record
       "Release: RTL freeze and make signoff from a clean checkout").
   * - DR-13. An 88 um slice pitch put slice pins off the M3 and M5 tracks.
     - minor
     - Every slice origin on a 0.144 um step (pitch 96.048 um).
     - The ``slice_row`` check passed on the release run's layout, with
       channels of 11.952 um (run record "Release: RTL freeze and make
       signoff from a clean checkout").
   * - DR-14. A scan chain entering ``u_slice0`` from a west pin missed the
       slice's input budget.
     - minor
     - Every chain starts and ends in the top's west region.
     - The scan shift simulation of the release run passes through all 16
       top chains, each from the west region through the four slices and
       back, and the top's timing in mode ``func`` passes (run record
       "Release: RTL freeze and make signoff from a clean checkout").
   * - DR-15. The top's worst leg to a slice left no margin in a 0.45 ns
       outside budget.
     - minor
     - Budgets of 0.65 ns outside and 0.35 ns inside the slice, and a
       pipeline register on any top path with more than about 250 um of
       wire.
     - Flat timing with extracted parasitics across both levels in the
       release run: setup +15.4 ps at SS and hold +11.1 ps at FF (run record
       "Release: RTL freeze and make signoff from a clean checkout").
   * - SR-1. The pool used tag values 0 to 255, which PCIe 10-bit tags
       forbid. A completer with 8-bit tags returns 0x105 as 0x005, which
       would land on tag 0x005's read.
     - serious
     - Tag index ``i`` goes on the wire as ``i + 256`` (256 to 511 with the
       block's 256 tags), and any other value is unexpected.
     - ``errors``: aliased and high tags on live reads, and tag values 0,
       256, 767, 768 and 1023 while no read is outstanding, each dropped
       and counted.
   * - SR-2. After a reset the quarantine used the register's reset value,
       so it ended early when software had set a longer timeout, and an old
       completion could reach a reissued tag.
     - serious
     - The first three ticks after reset come at twice the longest period
       the register holds (MF-3). ``COMMAND.QUARANTINE_RELEASE`` frees the
       tags at a cold start and ends the slow ticks (SP-1).
     - ``model/tag_protocol.m``, with reset and the release command.
       ``cex`` replays the model's case, and ``reset`` returns old
       completions after the reset value's timeout and quarantine.
   * - SR-3. A ring could be overwritten before the host had read it, since
       the block has no consumer index.
     - serious
     - No fix in the block, which cannot see how far the host has read. The
       driver of the DMA read engine must not have more descriptors of a
       queue outstanding than its ring holds. The integration notes state
       the rule.
     - Nothing in the block to test. The testbench keeps to the rule.
   * - SR-4. Reads below 4 GB were sent with a 4 DW header, which PCIe
       forbids.
     - serious
     - 3 DW below 4 GB and 4 DW above, on ``rq_rd_`` and ``rq_wr_``.
     - ``config`` posts reads just below 4 GB at each read size, ``rings``
       puts odd rings above 4 GB and even ones below, and ``latency`` has a
       case above 4 GB. The ring writer's unit bench has a ring above 4 GB.
   * - SR-5. With queues drawn at random, runs of draws for one slice
       starve the others, and one slice holds only 128 lines, so the
       sustained workload could not reach 64 bytes a cycle.
     - serious
     - Full rate is specified for traffic spread over the slices. The
       workload sends successive descriptors to slices 0 to 3 in turn, with
       a random queue within each slice.
     - ``workload``, as DR-3.

Review of the specification's changes
-------------------------------------

These cases concern the specification as changed for the RTL and the
testbench. Each is settled in the specification, with the RTL commit where
the RTL changed, or stays open and is listed.

.. list-table:: Cases in the specification
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - outcome
     - runs
   * - SP-1. The slow ticks after reset also timed every read posted after
       ``QUARANTINE_RELEASE``. A lost read then timed out only after about
       6.3 million cycles, and its slot and lines blocked the slice's
       intake meanwhile.
     - serious
     - Fixed. The release ends the slow ticks and restarts the prescaler at
       ``P`` (specification, Tags and timeouts, and RTL commit ef9af82).
       The specification now also states the system rule behind the
       quarantine: every completion arrives within ``5P`` cycles of its
       read's header.
     - ``timeouts``: a lost read posted after the release, at
       ``CPL_TIMEOUT`` 16, must be counted between ``2P`` and ``3P``.
       ``cex``: the 63 unanswered reads of the timeout case. Both failed
       before the fix and pass in the release run.
   * - SP-2. Line 64 of a 65-line descriptor seemed to have no arrival bit,
       since a bitmap word holds 64 lines.
     - serious
     - Already handled by the slice's flop column (plan, Data flow, and
       DR-1). The specification's Descriptors section now says so.
     - ``descriptors``: 4 KB at unaligned starts, and lengths of 4,034 to
       4,096 bytes at offsets 1 to 63.
   * - SP-3. The 15-cycle latency seemed out of reach when a first beat
       needs two lines, and the grant loop spans the slice row, about 288 um
       between the pins of ``u_slice0`` and ``u_slice3`` in one cycle.
     - serious
     - Settled. The slice reads the second line one cycle later and takes it
       straight from the memory output, so the latency stays 15. The grant
       loop's wire is judged by the top's placed and routed timing, not by
       the 250 um rule.
     - ``latency``: 15 cycles in all eight cases, at offsets 40 and 17
       among them. In the top's first route every failing endpoint starts
       at ``rel_ready``, and none lies on the grant loop (run record "Top:
       first route and the sign-off timing groups").
   * - SP-4. Writing 1 to the enable bit of an enabled ring had no stated
       outcome.
     - serious
     - Settled. Only a change from 0 to 1 starts a ring.
     - ``rings``: ring 9 stays enabled through later ``RING_ENABLE`` writes
       that set its bit again.
   * - SP-5. Disabling a ring discarded an entry that was waiting for its
       flush.
     - serious
     - Settled. Software disables a ring only once all its entries have been
       written, which can take ``2T``, and each discarded entry is counted
       in ``DROP_COUNTS.DISABLED_RING``.
     - ``rings`` (bench of 1a9c272): entries that wait for their flush at a
       disable are dropped and counted, those of a completed line written,
       and entries formed for a disabled ring dropped and counted. A line
       completed around the disable must be written or dropped whole, and
       both outcomes are seen. Each count is checked against the model.
   * - SP-6. After a re-enable or a reset, stale entries in the host ring
       carry the current phase.
     - minor
     - Settled as a driver rule: software clears the ring's memory before
       enabling it. The integration notes state the rule.
     - Nothing in the block to test.
   * - SP-7. 64 bytes per cycle cannot be reached with unaligned
       descriptors (65 completion beats for 64 release beats), and the
       measuring window was undefined.
     - minor
     - Settled. The workload uses 4 KB descriptors at 64-byte aligned
       addresses, and the specification defines the window and the byte
       counts.
     - ``workload``. Its window closes when the last descriptor is accepted
       on ``dsc_``.
   * - SP-8. With 64-byte reads the two tag table banks run at full port
       load.
     - minor
     - Open, listed in the plan's Risks. With ``NUM_TAGS`` at 256 the rate
       at 64-byte reads is also bound by the tags.
     - ``tags`` measures the rate at 64-byte reads and the workload's round
       trip, which the 256 tags bound (testbench notes, section Rate at
       64-byte reads). The load on the tag table banks is not measured.
   * - SP-9. Configuration writes under traffic had no stated outcome.
     - minor
     - Settled for ``READ_SIZE``, ``REQUESTER_ID``, ``CPL_TIMEOUT`` and
       ``RING_FLUSH_TICK``.
     - ``config`` and ``random`` change ``CONTROL`` only with no descriptor
       in flight, as the rule asks. No run measures when a new
       ``CPL_TIMEOUT`` or ``RING_FLUSH_TICK`` takes effect.
   * - SP-10. At the header rate a cold start posted all 512 lines in
       about 64 cycles. They returned far out of posting order, and the
       lines left waiting for ``rel_`` never drained at full link load, so
       the workload lost 0 to 21 completion cycles a run (63.9571 bytes per
       cycle at worst over seeds 1 to 5).
     - serious
     - The scheduler waits ``ceil(L/2)`` cycles after a read of ``L`` lines
       (a692718). Three statements of the rule were then corrected in the
       specification. The catch-up rate after a stall holds only for even
       line counts and not for stalls on ``rel_ready`` or line credits, the
       two lines a cycle hold on average (at most ``2(W - 1) + 8`` in ``W``
       cycles), and the spacing holds between the scheduler's picks, not at
       the pins.
     - ``workload``: 64.0000 bytes per cycle and no idle completion cycle at
       seeds 1 to 15, and in runs of 1,280 and 5,120 descriptors at seeds 1
       to 5 (bench of 17dae4b with a692718). No run measures a cold start
       of one- and two-line reads at full load.

The review also found the following points unclear. The specification now
settles each of them.

.. list-table:: Points settled in the specification
   :header-rows: 1
   :widths: 30 42 28

   * - point
     - settled as
     - runs
   * - when a tag is freed
     - at the beat that carries the read's last line, and ticks skip a tag
       from a completion's first beat to its last
     - ``timeouts`` (race sweep), ``cex``
   * - a fold in the same cycle as a write of one of its lines
     - the line counts as written
     - no run aims at it
   * - lines with EP set
     - released as zero bytes with ``rel_err``, and the completion entry's
       data error bit set
     - ``errors``
   * - configuration status codes
     - a write to a read-only register gets status 1, the size check comes
       before the enabled check, reserved bits are ignored, and
       ``RING_STATUS`` keeps its value after a disable
     - ``config``, ``rings``
   * - an error status with a bad byte count
     - ends the read (RTL commit 4a25062)
     - ``errors`` (UR, CA, CRS, reserved codes and bad byte counts)
   * - a reset in mid-transfer
     - valid outputs fall at once
     - ``reset`` cuts a completion in the middle, but checks the valid
       outputs only from the tenth cycle of reset
   * - ``DROP_COUNTS.UNEXPECTED``
     - one count per dropped completion, at its first beat, and none for
       beats before the first ``cpl_sop`` after reset or past a read's last
       line
     - ``errors``, ``reset``
   * - the flush timer
     - one shared tick of period ``T``, and a line is sent between
       ``T + 1`` and ``2T`` cycles after its first entry
     - ``rings``, with the flush delay checked against the tick

Protocol model findings
-----------------------

Each finding is a counterexample of ``model/tag_protocol.m`` or
``model/bitmap_pipeline.m``, except MF-6, which was found by reasoning. The
traces are in Protocol models, section Findings, and each counterexample has
a case in ``tests/cases/`` that the ``cex`` run replays.

.. list-table:: Model findings
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - outcome
     - runs
   * - MF-1. A lost first completion of a split read left its lines empty,
       and with the tag freed by the last completion the read never timed
       out.
     - serious
     - Fixed in the specification (Completions) and in the steering RTL
       (commit 0dc3556). The completion that frees the tag folds every line
       not yet written with an error.
     - The tag model. ``cex`` (lost middle completion) and ``errors``
       (a skipped completion).
   * - MF-2. A timeout between a completion's lookup and its fold let the
       slot retire and take a new read, on which the old fold then landed.
     - serious
     - Fixed in the specification (Tags and timeouts, and the slice ports)
       and in the steering RTL. Ticks skip a tag in mid-completion, and an
       error fold goes only between the completions of a read.
     - The tag model. ``cex`` (timeout under completion) and ``timeouts``.
   * - MF-3. The quarantine after reset was shorter than a read's own
       protection when ``CPL_TIMEOUT`` is at its maximum.
     - serious
     - Fixed in the specification and the tag pool (commit e673305). The
       three ticks after reset come at twice the longest period.
     - The tag model. ``cex`` (reset quarantine).
   * - MF-4. A head with zero or one line could retire before the next
       slot's bitmap had been read.
     - serious
     - Fixed in the slice RTL. Retire waits until the next slot's read has
       been issued. The specification does not state this slice-internal
       rule.
     - The bitmap model. ``cex`` (retire before prefetch).
   * - MF-5. A fresh flag looked at when the read data returns let a stale
       word reach the prefetch register.
     - serious
     - Fixed in the slice RTL, which takes the flag in the read's cycle.
       Open in the specification, which does not say when the flag is
       taken.
     - The bitmap model. ``cex`` (fresh flag taken late).
   * - MF-6. A tag freed and issued again while its first table write still
       waited could leave two entries of one tag in a bank's buffer.
     - serious
     - Settled in the specification (Requests that meet). The buffer drains
       in order, and a lookup takes the newer entry.
     - The tag table's unit bench. The tag model leaves the banks out.

Review of the memories' clock gates
-----------------------------------

The ring writer's five memories were given clock gates of their own after
release 1.2's first cut (plan, section Memories). The change was reviewed in
the same way, from the requirements and the plan alone. The review worked
reads, writes and the read-modify-write of the combining lines through the
gate, reset in mid-traffic and the first cycle after it, scan shift,
four-state start-up, skew, equivalence and IR drop, and found these cases.

.. list-table:: Memory clock gate cases
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - fix or reason
     - runs
   * - MG-1. The Clock tree section placed each gate at the centre of its
       registers, which gives a memory's gate no place, and still said that
       the memories are sinks of the register tree.
     - minor
     - The plan now says that a memory's gate goes beside the memory's
       clock pin, that the line gate search still finds only the line gate,
       and that the gated memories are the sinks of their own gates.
     - The top's layout log names the gates kept beside their enable logic
       (only the line gate) and counts 51 gates moved. ``make clock-tables``
       lists the gated memories.
   * - MG-2. The plan called 18.8 mW of memory clock power more than a
       quarter of the top's power, against a sign-off power near 393 mW.
     - minor
     - The share is of the top's own 68.9 mW, without the slices, and the
       plan now says so. The saving is read from sign-off's power check
       before and after.
     - The release run's power check, and the census targets step, which
       fails if the top's power is not below 392.5 mW.
   * - MG-3. A gate held open changes no result, so no bench run, the
       reset check or equivalence can show that the gate gates.
     - minor
     - The testbench stays locked, so a check of its own drives the two
       gated wrappers against a reference memory and counts the macros'
       clock edges. The power check alone would not fail: all five gates
       held open cost about 13 mW, and the power target lies 14.8 mW above
       the release's figure.
     - The memory clock gate check (``tests/memory_gate``), which fails on
       copies with the gates held open.

Review of the register file and tag table clock gates
-----------------------------------------------------

The slices' register files and the top's tag table banks were given clock
gates for release 1.3, so that every memory clock pin of both levels is gated
by its port's enable (plan, section Memories), and the registers that only
ever loaded a constant were tied off. The change was reviewed in the same way,
from the requirements and the plan alone. The review worked reads and writes
through each gate and the timing of their enables, the read data in the cycles
after a read, a read and a write of one word at one edge, reset in mid-traffic
and the first cycle after it, scan shift, four-state start-up, the memories'
input hold and each register file's clock arrival against its writers and
readers, equivalence, IR drop, the tag table gate against the line gate, and
the constant outputs, and found these cases.

.. list-table:: Register file and tag table clock gate cases
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - fix or reason
     - runs
   * - RG-1. The tag table's unit bench connects the table by name (``.*``)
       and declares no ``scan_en``, so since the banks took their gates
       (e3a1f54) it no longer elaborates ("nothing named scan_en is declared
       for this implicit connection"). It is not a listed miss, so ``make
       unit-bench`` fails, and with it CI's unit bench step on every landing.
       ``make signoff`` does not run the unit benches, so the release run
       did not show it.
     - serious
     - The testbench is locked, so the table's ``scan_en`` port now defaults
       to 0 where it is left unconnected (c760c6b), and every connection
       inside the block is unchanged. The bench's first entry
       (``34'h1_0000_000a``) sets spare bit 32 and reads it back only because
       it goes straight to the bank, since a buffered entry now loses its
       spare bits. No unit reads them, so the table stays as it is, and the
       bench does not check spare bits on the buffered path.
     - ``make unit-bench``: ``crb_tag_table_tb`` failed on 23b0d55 and passes
       on c760c6b. CI's unit bench step.
   * - RG-2. The plan's table of enables gives ``fetch`` as one level of
       logic and a tag bank's enable as the completion header's pin register.
       ``fetch`` is a compare of the next-head state ANDed with a nonzero test
       of the 7-bit ``queued``, and it also drives about 90 registers of the
       descriptor and bitmap units besides the two read gates. A bank's
       enable passes the header decode (type, format, tag range,
       ``cpl_sop``), the timeout injection mux, the bank bit and the OR with
       the write buffer and the splitter's incoming entry, from the south
       edge to the west column. An ICG is clocked ahead of its macro pin by
       its own delay and the buffer behind it, and needs 55 to 70 ps of
       enable setup at SS (the kit's ICGx1 Liberty), against 50 ps at the
       macros' enable pins.
     - minor
     - The plan's table describes the two paths as they are. No enable is
       late. Each is a register or a few gates after registers, sign-off
       times every gate's enable as a setup check, and the worst setup paths
       of the release run start at ``cw_wr_data`` in the slice (+74.5 ps) and
       ``rel_ready`` at the top (+27.3 ps).
     - Sign-off's setup check at SS and the release targets step (slice at
       least +60 ps, top at least +25 ps) in the release run (run
       record "Gated register file clocks, and release 1.3"). No report names
       the slack of ``fetch`` or of a bank's enable.
   * - RG-3. Each register file's ``rclk`` and ``wclk`` now come from two
       gates on two nets, so a read and a write of one word at one edge no
       longer see one clock edge. The kit's Liberty has no check between the
       two clock pins, so the plan's "the models return the old word" no
       longer follows from the macro. Only the bitmap memory meets this, when
       a fold writes the slot that ``fetch`` reads in the same cycle.
     - minor
     - No fix. ``slc_bitmap`` starts the next-head register from the fold
       (``hit_fetch``), ORs in the word read and ignores that word for a
       fresh slot. A later fold writes ones under its mask, so an old, a new
       or an undefined value in the masked bits gives the same bitmap. The
       state memory reads a slot at least one edge after its allocation
       write (``fetch`` waits for ``queued`` above zero), and the release
       reads a reorder line at least two edges after its write. The plan
       should say this instead of resting on the models.
     - ``tests/memory_gate`` drives same-word reads and writes, but against
       the model's old word. In this review the slice's unit bench (random,
       short, errors and stall at seeds 1 to 3) passed on copies of the
       register file models that return the new word, or unknown bits under
       the write mask, with 1 to 37 such reads a run, all in the bitmap
       memory. ``tests/same_edge`` (``make same-edge``) now runs every run
       of the top-level testbench with such models. It meets 78 such reads,
       all in the bitmap memory, and passes; no run reads a reorder line or
       a state slot at the edge that writes it.
   * - RG-4. Release 1.2 kept the tag table banks on a free clock because
       their read data starts the line gate's enable path (240 ps
       clock-to-output and seven levels), which missed by 0.2 ps when that
       gate was moved. The change gates the banks and drops the reason
       without a figure for the lookup's two cycles: the bank's enable must
       now settle ahead of its gate, and the bank is clocked later behind the
       gate and its buffer (the top's memories now start at 580.2 ps against
       539.0 ps in release 1.2), which comes off the line gate's path. The Clock tree section still says that the banks' clock pins are
       sinks of the register tree, counts five memory gates at the top, and
       does not say that the shared placement procedure also moves the
       slice's seven register clock gates to the centre of their registers.
     - minor
     - The Clock tree section says that the seven top memories are sinks of
       their own gates, that the search for late enables still finds only
       the line gate at both levels (no memory gate's enable comes from read
       data), and that the slice's register gates move as the top's do. It
       gives the line gate path's slack, which is at least the top's worst
       +27.3 ps in the release run, whose worst path starts at
       ``rel_ready``.
     - Sign-off's setup check at SS, which times the line gate's enable and
       the banks' gates, and the release targets step (top at least +25 ps).
       The top's layout log lists the gates kept beside their enable logic.
   * - RG-5. In mode ``shift`` the test enable opens every memory gate, so
       the macros take every shift edge with enables, addresses and data from
       shifting flops and read and write at random. Equivalence holds
       ``scan_en`` at 0. It compares the gated clock pins (a copy of the
       64x64 wrapper's netlist whose read gate took the write enable was
       found different), but a copy whose gates had the test enable tied low
       was proved equal with the test enable held at 0.
     - minor
     - No fix. The memories did the same on a free clock, no chain passes
       through them, and they are not cleared at reset, so their contents are
       undefined after a scan test as before. The plan's scan paragraph
       should say so. The gates' enables cannot be observed by scan, since a
       gated clock reaches only a macro.
     - ``tests/memory_gate`` holds the test enable high for 200 cycles on
       the RTL wrappers. The scan shift simulation of the stitched netlists
       also requires every memory clock pin to rise at each shift edge. It
       passes on the release 1.4 netlists (20 pins in the slice, 87 at the
       top) and fails on copies whose memory gates have the test enable tied
       low.
   * - RG-6. The plan says that the registers that only ever loaded a
       constant under an enable are gone. The cell census still finds 20 at
       the top, which carry tag bit 8, the tag pool's bank bit or status bit
       3, and ``tb/pending`` lists them. Tag bit 8 is constant only because
       ``NUM_TAGS`` is 256, which the specification lets range up to 512.
     - minor
     - The plan says which were tied off and which remain, and why. Each
       that remains is either tied off or kept with a written reason that
       holds across the range of ``NUM_TAGS``.
     - The census targets step in ``make signoff`` (registers holding a
       constant, at most 0 at each level), which fails on these 20 in the
       release run.

The review found no fault in the remaining points. Every consumer takes a
memory's read data in the cycle after its read (the realigner under
``rd_read``, the next head in ``NEXT_LOADING``, the tag table's read stage), so
a gated read port that holds its data changes nothing. The enables come from
registers that reset clears, so no gate opens during reset, and in a copy of
``tests/reset_x`` that also watched the 82 new gates' latches each was known
from the tenth cycle of reset on. The register files are clocked inside the
span of the registers that write and read them (plan, section Clock tree), so
their 50 ps input hold needs no more delay cells. The static drop analysis
keeps the specification's power figure for each memory. ``rq_rd_hdr[97:96]``
read 0 as the specification's Memory read header asks in both formats, and
no unit reads the tag table entry's spare bits. ``tests/memory_gate``,
``memory-gate-open``, ``reset-x`` and all twelve runs of the top's testbench
passed on 6b25dc7 in this review. The fixes of RG-2 to RG-6 stand in the plan
(sections Memories, Clocks reset and scan, and Clock tree, commit ec2be27).

Review of the timeout folds and the reset edge
----------------------------------------------

The tag pool's fold queue, the hold of ``cpl_ready`` while folds wait, the
pause of tag issue while a fold is owed, and the internal reset register that
samples the pin were reviewed in the same way, from the plan and the
specification alone. The review worked single and chained ticks at P = 16 and
32 on idle and busy links, skips, releases and timeout changes, reads held by
``rq_rd_ready``, one-edge and longer reset pulses, and the rate and slot
figures at the 500 ns round trip, and found these cases.

.. list-table:: Timeout fold and reset edge cases
   :header-rows: 1
   :widths: 30 9 33 28

   * - case
     - severity
     - fix or reason
     - runs
   * - RT-1. A ``COMMAND.QUARANTINE_RELEASE`` restarts the prescaler, so at
       P = 32 with a read accepted every cycle and the release 31 cycles
       after a tick, 63 reads share one tick. With no beats their last fold
       comes 67 cycles after it, against the stated ``P + 5``, and the first
       of them times out 3.9P after its header, against "at most 3P". A lower
       ``CPL_TIMEOUT`` does the same.
     - serious for the specification
     - The specification states both bounds, and the 3P, for ticks that come
       P apart, and says that a release or a new ``CPL_TIMEOUT`` can put a
       longer interval's reads on one tick. The release keeps its restart,
       since software uses it when no completion can be on its way.
     - ``tests/timeout_fold``, cases ``release_restart`` and
       ``period_change_4_to_1`` and ``period_change_1_to_4``, which check
       the stated bounds after the change and print the figure of the reads
       that it catches.
   * - RT-2. The plan times a tag out in the cycle after the tick and did not
       say which wins there: a completion looked up then would, under the
       same-cycle rule, keep a read at age 3 that no later tick times out.
     - serious as written
     - The plan and the specification now say that a lookup in the tick's own
       cycle skips the tag and that one in the next cycle finds the read
       timed out, and is unexpected.
     - The tag pool's unit bench (same-cycle race, tag held across a tick).
   * - RT-3. At most ``P + 1`` reads time out at one tick (one skipped the
       tick before), and three ticks can each bring as many before the first
       fold holds tag issue back. From a first fold 5 cycles after the tick,
       ``P + 5`` then has no slack at all, and any cycle lost between windows
       or at the move up of deferred tags breaks it.
     - minor
     - The plan says that the next window is chosen a cycle ahead, also at
       the move from later to current windows. The order is kept by window,
       since tag-by-tag classes did not fit the top's size limit, so a read
       can also wait behind the next tick's reads in earlier windows. The
       specification states ``3P + 16`` and ``13P/4 + 16`` (case RT-7), and
       the plan derives them (section Protocol decisions, Fold bound).
     - ``tests/timeout_fold`` at P = 16, 32 and 64, which has no case with a
       skip in the chain.
   * - RT-4. A read whose completion is still in progress at the next tick
       is skipped again, so "times out one period later" is false on a busy
       link that stretches a completion over several ticks.
     - minor
     - The specification says that such a read times out at the first later
       tick that finds none of its completions in progress.
     - The tag pool's unit bench (tag held across a tick).
   * - RT-5. If the internal reset register took only the pin and the last
       stage, a one-edge pulse would release it for a cycle after the edge,
       and the ready registers would load 1 inside the reset.
     - minor
     - The register keeps the pin register's term too, and the plan says so.
     - ``tests/reset_ports``, whose 28 one-edge pulses check every valid and
       ready output low until the block leaves reset.
   * - RT-6. The plan's reorder line table adds to 498.7 cycles against its
       stated average of 497.7.
     - minor
     - The plan says so. The trace is not kept, so the row that carries the
       difference is not known.
     - None.
   * - RT-7. A second review of the order by window, with a cycle model of
       the plan's fold queue, placed the reads of a three-tick chain at
       P = 16 against the order: tick 100 times out tags 0 to 14, 32 and 255,
       tick 116 tags 33 to 48 and tick 132 tags 239 to 254. Window 1 is moved
       with tag 32 and the 16 reads of tick 116, and window 7 with tag 255 and
       the 16 reads of tick 132 below it, so tag 255 is folded 53 cycles after
       its tick, against the stated ``2P + 16`` = 48. At P = 32 on a busy link
       the same kind of case reached 105 against 88.
     - serious for the specification
     - The bound rests on the whole chain, not on the order: no tag is issued
       while a fold is owed, so at most ``3P + 1`` reads and the headers on
       their way can time out before the chain is folded. The specification
       states ``3P + 16`` and ``13P/4 + 16``. The model's worst cases (53 and
       56 at P = 16, 99 and 105 at P = 32) lie within them.
     - ``tests/timeout_fold`` holds the new bounds. No bench case places tags
       against the order, since the tag pool issues tags in the order in
       which its scanner finds them free.

The review found no fault in the remaining points: tick order of the folds,
the end of a chain once the issue pause takes hold, no starvation, the
release while folds are owed or deferred, quarantine at least 5P after a
header, the reset release edges of the top and the slices, and the rate and
slot figures at the 500 ns round trip. Two points it could not settle from
the documents are left to the layout: the place of the internal reset
register, whose path from the pin has 0.5 ns, and the path from the pin
register to the slice reset registers, up to about 360 um at ``u_slice3``.
The release run's timing at both levels judges both. The second review, of
the order by window, found RT-7 and no other fault: the per-tick count of
``P + 1``, reads held by ``rq_rd_ready``, promotion of later windows without
starvation, and a read that times out when its window is already moved all
held, and a timeout in the cycle in which its window moves marks the window
again.

