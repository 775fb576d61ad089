Protocol models
===============

Two small Murphi models check the rules of the block before and beside the
RTL. ``model/tag_protocol.m`` follows the tags and completions at the level of
messages. ``model/bitmap_pipeline.m`` follows a slice's arrival bitmaps cycle
by cycle, with every table that holds them. Both are checked by rumur (Debian
package ``rumur``), which generates a C checker that explores every reachable
state. ``make model`` generates and compiles both checkers under
``build/model/`` (``cc -O2 -mcx16``), runs each with a limit of 300 seconds,
and fails if a checker reports an error, runs out of time, or ends without its
summary line. It runs outside CI.

Each model checks ownership (no tag or slot serves two reads at once), data
(every line holds its own read's data or an error), order, and progress.
Progress is a rumur liveness property, which holds when a state in which all
work has ended can still be reached from every reachable state. Fields that
carry no meaning in a state (a free tag's age, a free slot's owner) are
undefined, to keep equal states equal.

Results
-------

The figures come from one ``make model`` run with 4 checker threads on the
models of commit b4adf2b, which have not changed since.

.. list-table:: make model
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time (s)
     - result
   * - tag_protocol
     - 2 tags, 3 reads of 2 lines, 2 slots
     - 99,934
     - 799,270
     - 2
     - no error
   * - bitmap_pipeline
     - 3 slots, 3 lines per descriptor
     - 103,998
     - 3,832,554
     - 51
     - no error

We also ran larger sizes once, on copies of the models with the constants
changed and 2 threads each. They are not part of ``make model``.

.. list-table:: Single runs at larger sizes
   :header-rows: 1

   * - model
     - size
     - states
     - time (s)
     - result
   * - tag_protocol
     - 3 tags, 4 reads of 2 lines
     - 2,078,460
     - 83
     - no error
   * - tag_protocol
     - 2 tags, 4 reads of 3 lines
     - 4,881,334
     - 215
     - no error
   * - bitmap_pipeline
     - 3 slots, 4 lines, liveness property removed
     - 1,233,081
     - 459
     - no error

Tag and completion model
------------------------

The model holds the tags (free, outstanding or in quarantine, with the 2-bit
age), the tag table entry of each outstanding tag (its read and slot), the
reads of the DMA engine, the slots that receive them (one line state per line:
empty, data of a named read, or error), the completer's view of each posted
read (its tag, its next line and the ticks since its header), the completion
between its first and last beat, the queued timeout folds, and the hold after
reset.

These are its events:

- A read is posted on any free tag and any free slot.
- The completer sends the next completion of a read, covering one or more
  lines in address order, with status SC, EP or UR/CA, and with its tag
  intact or out of range. Its lookup happens at once (``cpl_sop``). A
  completion with an out-of-range tag, or for a tag that is not outstanding,
  is dropped.
- The completion's last beat writes its lines and folds them into the slot.
- A queued timeout fold lands.
- The prescaler ticks.
- The completer gives up on a read (the read then times out).
- ``core_rst_n`` is asserted, once at most. Reads end, slots are freed, the
  completion in progress is dropped and every tag goes into quarantine. The
  completer keeps every read that it has not answered.
- Software writes ``COMMAND.QUARANTINE_RELEASE``.

Each check is an invariant or an assertion at the step where the fault
appears:

- A tag is outstanding only for the read that the completer answers with it.
- An outstanding tag and a busy slot belong to an open read.
- A completion's lookup finds the read that the completer answers, its fold
  and its data land in that read's slot, and no line is filled twice.
- A retiring slot holds, on every line, its own read's data or an error.
- Every open read has a way to end: its tag is outstanding, a timeout fold is
  queued for it, or a completion that closes it is in progress.
- Every read ends (liveness).

We had to decide the following, since the specification did not say it when
the model was written:

- A completion arrives at most 5 ticks after its read header, that is, before
  the sixth tick. A normal read is protected that long, because its timeout
  comes at the third tick and its quarantine ends at the sixth. The
  specification now states this as a rule for the system (every completion
  within ``5P`` of its read's header). The completer keeps a read's
  completions in address order, and sends none after UR or CA.
- All ticks have one period. This is the case with ``CPL_TIMEOUT`` at its
  maximum, where the ticks after reset and the later ticks coincide.
- A slot retires as soon as each of its lines is filled, and a freed slot
  takes the next read at once. Early reuse is the worst case.
- A queued timeout fold lands at any later time. The specification now
  bounds it to ``P`` cycles after its tick, which this covers.
- ``QUARANTINE_RELEASE`` is written only when no completion for a quarantined
  tag can still arrive.
- A lookup and a tick in the same cycle are two steps with the lookup first,
  which gives the specified outcome.
- UR and CA are one status. CRS, the reserved codes and SC without data end
  the read in the same way.

The model leaves out the tag table's banks and write buffers, the drop and
timeout counters, byte addresses (it works in lines), the 16 cycles in which
``cpl_ready`` may be low, and the release of lines (a slot retires when it is
full).

Bitmap pipeline model
---------------------

One rule of this model is one clock cycle. Its inputs are at most one fold
(slot, first line, count) for an allocated slot and within the descriptor's
length, at most one allocation into the tail slot with a length of 0 to 3
lines, and the backpressure of the release.

The model holds, for each slot, the allocation and length, the SRAM word
(lines 0 and 1), the line-64 flop (line 2 here), the fresh flag, and, for the
checks only, the set of lines folded since allocation. It also holds the head
and tail pointers, the head flops, the release pointer, the prefetch state
(idle, reading or loaded), the prefetch register and the SRAM's read data
register. In each cycle:

- A fold for the head is ORed into the head flops. The release takes one line
  a cycle from the prefix of the head flops and this cycle's fold.
- A fold for any other slot writes the SRAM. For a fresh slot it writes the
  whole word and clears the flag, and otherwise it writes ones under the
  mask. A fold that covers the last line sets the slot's line-64 flop.
- When the next slot is allocated and no read of it has been issued, its word
  is read. The fresh flag is taken in the read's cycle, and the read returns
  the word as it was before that cycle's write. Folds for the next slot from
  the read's cycle on are ORed into the prefetch register.
- When every line of the head has been released, the head retires. The
  prefetch register, with the next slot's line-64 flop, becomes the head
  bitmap, and the next read starts in the following cycle.
- An allocation into the head position (an empty slice) clears the head
  flops.

The checks are that the head flops, the prefetch register (with the read data
while a read is under way) and the stored bitmap of every other allocated slot
each equal the lines folded for that slot since its allocation, that no line
is released before its fold, that no head retires with a line missing, and
that the slice can always drain (liveness).

We had to decide the following:

- A freed SRAM word and line-64 flop hold ones, and so do the memories at the
  start. Stale ones are the worst case for a missing clear.
- A fold may come in the cycle after its slot's allocation. The block
  guarantees 10 cycles, so the model is stricter than needed. Its assumption
  is only that no fold reaches a slot that is not allocated.
- Retire waits for the next slot's read, and the read's data goes straight
  into the head flops in the cycle it returns (see the findings).
- The release of the last line and the retire are in different cycles.
- The line-64 bit of the new head is taken from the flop at retire. The slice
  RTL takes it at the read and ORs in later folds, which gives the same bit.

The model leaves out the 65 lines (it has 3, one of them in the flop column),
the 64 slots (it has 3), fold counts above 3, the fold input register and
mask decode stage, the descriptor state memory and its prefetch, the reorder
data, the error marks of the lines, and the realigner, which needs two lines
for one beat.

With 4 lines, which would also cover a fold inside the SRAM word that misses
both its ends, the checker ran past 5 minutes with the liveness property and
4 threads, so ``make model`` checks 3 lines. The single run at 4 lines above
has no liveness property.

Findings
--------

Each finding below is a counterexample that a checker reported while the
model followed the rule as first written. The committed models hold the fix,
and each finding has a case in ``tests/cases/`` that the testbench's ``cex`` run
replays. The specification has taken the first three fixes. The last two are
rules inside the slice, which the slice RTL follows and the specification
does not state. The design review lists each finding with its outcome.

Lost first completion of a split read
  The completion that carries a read's last line frees the tag (the
  Cymophane-CRB interface specification, section Completions). If an earlier
  completion of the read was dropped, for example for an out-of-range tag, its
  lines never arrive, and with the tag free the read never times out. The
  slice then waits forever. The trace:

  #. Read 0 (2 lines) is posted.
  #. The completion for line 0 arrives with its tag out of range and is
     dropped.
  #. The completion for line 1 frees the tag and folds line 1, and "every open
     read has a way to end" fails.

  Fix, now in the specification: the completion that frees the tag also folds
  every line of the read that has not been written with an error, as UR and
  CA do. Case: ``model_cex_lost_middle_completion.txt``.

Timeout between a completion's lookup and its fold
  A tick could time out a tag after its completion had been looked up. The
  timeout fold filled the slot with errors, the slot retired and could take
  the next read, and the completion's own fold then landed on it. The trace:

  #. Read 0 (2 lines) is posted.
  #. The completion for line 0 is looked up.
  #. Three ticks come, and the third times the tag out.
  #. The timeout fold lands and the slot retires.
  #. The completion's last beat finds the slot retired, and "completion fold
     lands on a slot of another read" fails.

  Fix: a completion holds its tag's timeout from its first beat to its last,
  and a timeout fold travels behind the folds of completions already looked
  up. The steering unit's RTL holds the tag in this way and injects its
  timeout folds into the lookup pipeline. The specification now says that
  ticks skip a tag from its completion's first beat to its last, and that
  the top sends an error fold only between completions of a read. Case:
  ``model_cex_timeout_under_completion.txt``.

Quarantine after reset shorter than a read's own protection
  After reset the tags were held for three ticks of the longest period. A
  read posted just before the reset, with
  ``CPL_TIMEOUT`` at its maximum, would otherwise have been protected until
  the sixth tick. The trace:

  #. Read 0 is posted on tag 1. Its last completion is looked up and frees
     the tag.
  #. Read 1 is posted on tag 1.
  #. Reset, and three ticks free every tag.
  #. Read 2 takes tag 1 while the completer still holds read 1, posted 3
     ticks earlier, and "a tag is outstanding only for the read the completer
     answers with it" fails.

  With a hold of 4 or 5 ticks the model still fails, and with 6 it passes.
  Fix, now in the specification (section Tags and timeouts): the three ticks
  after reset come at twice the longest period, which the model holds as six
  ticks of the longest period. Case: ``model_cex_reset_quarantine_short.txt``.

Head retires before the next slot's bitmap is read
  With no stall, a descriptor with zero or one line could retire before the
  read of the next slot had returned, and the head took the prefetch register
  as it stood. The trace:

  #. Cycle 1 allocates slot 0 with 0 lines.
  #. Cycle 2 retires slot 0 and allocates slot 1 with 1 line into the head.
  #. Cycle 3 folds and releases the line of slot 1 and allocates slot 2.
  #. Cycle 4 retires slot 1 while slot 2 has not been read.

  The fold came one cycle after its allocation here, but the 10 cycles that
  the block guarantees do not help. A zero-line head that follows a retire
  retires in the next cycle, while the read of the slot behind it has only
  just been issued. Fix: retire waits until the read of the next slot has
  been issued, and in the cycle its data returns the data goes straight into
  the head flops. A slice then retires at most one descriptor every two
  cycles. The slice RTL advances the head only with the next slot loading or
  loaded, in the same way. Case: ``model_cex_retire_before_prefetch.txt``.

Fresh flag taken when the read data returns
  The rule that a prefetch read of a fresh slot gives zeros does not say when
  the flag is looked at. We ran the model with the flag taken when the data
  returns, and it failed. A fold in the read's cycle clears the flag, the
  SRAM returns the word of the slot's previous descriptor, and its stale ones
  reach the prefetch register. The trace:

  #. Cycle 1 allocates slot 0 with 2 lines.
  #. Cycle 2 folds line 0 of slot 0 and allocates slot 1 with 1 line, over a
     stale word.
  #. Cycle 3 reads slot 1 and folds its line 0.
  #. Cycle 4 loads line 1 of slot 1, which was never folded.

  Fix: the flag is taken in the cycle of the read, as the slice RTL does.
  Case: ``model_cex_fresh_sampled_late.txt``.

A further weakness was found by reasoning and is not modelled. A tag can be
freed and issued again while its first table write still waits in its bank's
buffer, if lookups keep that bank busy for the whole round trip. The buffer
then holds two entries for one tag. The specification now states that the
buffer drains in order and that a lookup takes the newer entry (section
Requests that meet), and the tag table's unit bench has the case.

Checking the checkers
---------------------

Each model has a one-line fault in ``tests/faults/``. We applied each patch
with ``git apply``, ran ``make model``, saw it fail, and reverted the patch.
Both patches still apply to the models of b4adf2b.

.. list-table:: Faults
   :header-rows: 1

   * - patch
     - fault
     - result of make model
   * - ``model_timeout_frees_tag.patch``
     - a timeout frees the tag instead of placing it in quarantine
     - tag_protocol fails: "a tag is outstanding only for the read the
       completer answers with it"
   * - ``model_prefetch_ignores_fresh.patch``
     - the prefetch read ignores the fresh flag
     - bitmap_pipeline fails: "prefetch register equals the folds of the next
       slot"

``make model`` also failed, as it should, with the time limit set to 5
seconds (``MODEL_TIME_LIMIT=5``, bitmap_pipeline ran out of time) and with
rumur missing from the path.

The ``cex`` run of the testbench replays the five cases. In the slice's
first full sign-off it stopped at its watchdog on the timeout case, because
``COMMAND.QUARANTINE_RELEASE`` did not end the slow ticks after reset. Commit
ef9af82 fixed that, and the run has passed since the second full sign-off of
the slice (run record "Slice: first full sign-off").

Not checked
-----------

- The RTL was read only where a finding named it, and the models were not
  compared with it in any other way.
- The bitmap model at 4 lines was checked without its liveness property only.
