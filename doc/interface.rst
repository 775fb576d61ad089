Cymophane-CRB interface specification
=====================================

Cymophane-CRB reorders PCIe read completions for the DMA read engine of the
SmartNIC. The engine posts descriptors of up to 4 KB on ``dsc_``. The block
cuts each descriptor into memory reads, sends their headers on ``rq_rd_``,
takes the completions back on ``cpl_`` in any order, and releases the bytes of
each descriptor on ``rel_`` in posting order, realigned to byte 0. For each
finished descriptor it writes a 16-byte completion entry into the host ring of
the descriptor's queue, combining up to four entries into one posted write on
``rq_wr_``. Configuration packets arrive on ``cfg_in_`` and are answered on
``cfg_out_``.

This specification is the reference for the RTL, the reference model and
the testbench. Its rules hold at the ports of ``crb_top``, except those for
the slice partition ports, which hold between ``crb_top`` and ``crb_slice``.

Clock, reset and modes
----------------------

``core_clk`` is the only clock. It runs at 1.0 GHz in mode ``func`` and at
100 MHz in mode ``shift``. Inputs are sampled and outputs change on the rising
edge.

``core_rst_n`` is active low and synchronous. It enters a reset pipeline, and
the resulting internal reset reaches every register of the block, the slices
included. From the edge after a low sample of ``core_rst_n`` until the ready
outputs rise again:

- all ``valid`` and ``ready`` outputs are low, so no port takes a transfer,
- all descriptor slots, credits, queues, tags and ring states are cleared,
- all tags are placed in quarantine (see `Tags and timeouts`_),
- all rings are disabled and all registers return to their reset values.

Memories are not cleared. No memory word is read before it has been written
since reset, except where this document says that the data read is discarded.

The ready outputs (``dsc_ready``, ``cpl_ready``, ``cfg_in_ready``) rise
together, at most 8 cycles after the first rising edge at which
``core_rst_n`` is sampled high, and the block accepts a transfer in that first
cycle. After reset, ``cpl_`` beats are dropped until the first beat with
``cpl_sop`` set, because the controller can be in the middle of a completion.

A reset ends every transfer in progress. Valid outputs fall on the edge after
the low sample, so a descriptor on ``rel_`` can be cut without ``rel_eop``, a
posted write or a read request offered but not accepted is withdrawn, and a
configuration request not yet answered gets no response. The block's peers
are expected to be reset with it.

Mode ``shift`` holds ``scan_en`` at 1 and shifts the 16 scan chains from
``scan_in`` to ``scan_out``. In mode ``func`` ``scan_en`` is 0. The RTL ties
``scan_out`` low, and the chains are stitched in the layout.

Ports
-----

All buses are little-endian bit vectors. Every port is registered next to its
pin. Every stream uses valid and ready. A transfer happens in a cycle in which
both are high, and a source that raises ``valid`` holds it and every other
signal of the stream until the transfer.

.. list-table:: Ports of crb_top
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - edge
     - meaning
   * - ``core_clk``
     - in
     - west
     - clock
   * - ``core_rst_n``
     - in
     - west
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west
     - scan chains
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - west
     - descriptor stream
   * - ``dsc_addr[63:0]``
     - in
     - west
     - host byte address of the first byte
   * - ``dsc_len[12:0]``
     - in
     - west
     - length in bytes, 1 to 4096 legal
   * - ``dsc_queue[5:0]``
     - in
     - west
     - queue, which selects slice ``dsc_queue[1:0]`` and ring ``dsc_queue``
   * - ``dsc_cookie[15:0]``
     - in
     - west
     - returned unchanged with the data and the completion entry
   * - ``rq_rd_valid``, ``rq_rd_ready``
     - out, in
     - south
     - memory read requests
   * - ``rq_rd_hdr[127:0]``
     - out
     - south
     - memory read header (3 or 4 DW)
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - south
     - completion beats
   * - ``cpl_sop``, ``cpl_eop``
     - in
     - south
     - first and last beat of a completion
   * - ``cpl_hdr[95:0]``
     - in
     - south
     - completion header, valid on the ``cpl_sop`` beat
   * - ``cpl_data[511:0]``, ``cpl_be[63:0]``
     - in
     - south
     - one 64-byte aligned line of host address space and its byte enables
   * - ``rel_valid``, ``rel_ready``
     - out, in
     - south
     - release stream to the transmit pipeline
   * - ``rel_sop``, ``rel_eop``, ``rel_err``
     - out
     - south
     - first beat, last beat, beat carries error bytes
   * - ``rel_queue[5:0]``, ``rel_cookie[15:0]``
     - out
     - south
     - the descriptor's queue and cookie, on every beat
   * - ``rel_data[511:0]``, ``rel_keep[63:0]``
     - out
     - south
     - descriptor bytes and their byte valids
   * - ``rq_wr_valid``, ``rq_wr_ready``
     - out, in
     - south
     - posted writes of completion entries
   * - ``rq_wr_hdr[127:0]``, ``rq_wr_data[511:0]``
     - out
     - south
     - memory write header (3 or 4 DW) and one 64-byte line of data
   * - ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_last``, ``cfg_in_data[63:0]``
     - in, out, in, in
     - west
     - configuration request packets
   * - ``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_last``, ``cfg_out_data[63:0]``
     - out, in, out, out
     - west
     - configuration response packets

The south edge carries 2,051 pins in the host hub's frozen order, recorded as
the pin list in ``constraints/south_pins.csv``.

Descriptors
-----------

A descriptor asks for ``dsc_len`` bytes starting at host address
``dsc_addr``. Any start address is legal, and a descriptor that runs past
address ``2^64 - 1`` continues at address 0. We number the 64-byte host lines
that a descriptor touches from 0: line 0 holds byte ``dsc_addr``, and a
descriptor of length ``L`` at start offset ``s = dsc_addr[5:0]`` spans
``ceil((s + L) / 64)`` lines, at most 65. Line 64 is reached only by a
descriptor of 4,034 bytes or more that starts past byte 0 of a line, and it
has an arrival bit like the other lines.

A descriptor of length 0 or over 4096 has a bad length. It takes a slot in its
slice and no lines, posts no reads, releases no bytes, and writes a completion
entry with the bad-length status when it reaches the head of its slice.

Queue ``q`` belongs to slice ``q[1:0]``. Each slice has 64 descriptor slots,
taken in posting order and freed when the descriptor retires, and a 128-line
reorder buffer. Descriptors are placed in posting order. A descriptor that
cannot be placed, because its slice has no free slot or its intake queue of
four descriptors is full, blocks the ones behind it, even those for other
slices, and up to two descriptors accepted after it wait with it while
``dsc_ready`` is low.

Memory reads
------------

Each descriptor is cut into reads at the boundaries of the read size
(``CONTROL.READ_SIZE``: 64, 128, 256 or 512 bytes, default 512). Read ``i``
covers the bytes of the descriptor between two consecutive multiples of the
read size, so no read crosses a 4 KB page and a read touches at most eight
lines. The reads of one descriptor are posted in address order, and the
descriptors of one slice in posting order. Among slices the order is free. A
scheduler takes, round robin by read, a slice whose oldest unposted read has a
free tag and enough free reorder lines. The block posts at most one read per
cycle, and after taking a read of ``L`` lines the scheduler takes the next no
sooner than ``ceil(L/2)`` cycles later. Reads are therefore taken at two lines
a cycle at most on average, and at most ``2(W - 1) + 8`` lines in any ``W``
cycles (see Throughput and latency). The spacing holds between the cycles in
which the scheduler takes reads. Up to two taken headers wait behind the one
offered on ``rq_rd_`` while ``rq_rd_ready`` is low, and they can then leave
in consecutive cycles.

A read header uses the 3 DW format when ``addr[63:32]`` is zero and the 4 DW
format otherwise. ``rq_rd_hdr[31:0]`` holds DW0, ``[63:32]`` DW1,
``[95:64]`` DW2 and ``[127:96]`` DW3, which is zero in the 3 DW format.
Within a DW, bit 31 is bit 7 of the TLP's first byte, as in the PCIe
specification's figures.

.. list-table:: Memory read header
   :header-rows: 1

   * - field
     - bits
     - value
   * - Fmt
     - DW0[31:29]
     - 000 (3 DW) or 001 (4 DW)
   * - Type
     - DW0[28:24]
     - 00000
   * - T9, T8
     - DW0[23], DW0[19]
     - tag bits 9 and 8
   * - TC, Attr, TH, TD, EP, AT
     - DW0[22:20], [18], [17:10]
     - zero
   * - Length
     - DW0[9:0]
     - DWs from the DW of the first byte to the DW of the last byte
   * - Requester ID
     - DW1[31:16]
     - ``CONTROL.REQUESTER_ID``
   * - Tag[7:0]
     - DW1[15:8]
     - tag bits 7 to 0
   * - Last DW BE, First DW BE
     - DW1[7:4], DW1[3:0]
     - byte enables of the last and first DW, with Last DW BE 0000 when Length is 1
   * - Address
     - DW2 (3 DW), or DW2 = addr[63:32] and DW3 (4 DW)
     - ``{addr[31:2], 2'b00}``

First DW BE is 1111, 1110, 1100 or 1000 for a first byte at DW offset 0 to 3.
Last DW BE is 1111, 0001, 0011 or 0111 for an end (one past the last byte) at
DW offset 0 to 3. For a one-DW read the two masks are ANDed into First DW BE.

Tags and timeouts
-----------------

The block has ``NUM_TAGS`` tags. ``NUM_TAGS`` is 256, so the tag values run
from 256 to 511, and the parameter accepts 256 to 512 with the two tag
memories. Tag index ``i`` goes on the wire as tag value ``i + 256``, so tag
bits 9 and 8 are never both zero, as PCIe requires of 10-bit tags. A completion
with a tag value below 256 or at or above ``256 + NUM_TAGS`` is unexpected.

Each tag is free, outstanding or in quarantine. A tag becomes outstanding when
its read header is accepted on ``rq_rd_``, and free when the completion that
carries its read's last line, or one with an error status, is looked up. The
tag is freed at the beat that carries the last line.

A prescaler ticks every ``P = 16 * max(1, CPL_TIMEOUT)`` cycles. At each tick
the age of every outstanding and quarantined tag goes up by one. A tick that
finds an outstanding tag at age 2 times its read out, so while ticks come
``P`` apart a read times out at least ``2P`` and at most ``3P`` cycles after
its header was accepted. A header accepted in the cycle of a tick times out
exactly ``2P`` later. A tick skips a tag whose completion is between its first
and last beat, so such a read times out at the first later tick that finds
none of its completions in progress, unless a completion ends it first.

The timed-out reads are folded with an error one at a time, in cycles with no
completion beat, and no tag is issued while a fold is owed. While ticks come
``P`` apart a read is folded within ``3P + 16`` cycles of its tick while
``cpl_`` offers no beat, and within ``13P/4 + 16`` cycles when ``cpl_`` offers
a beat in every cycle, since one cycle in 17 then goes to the link. A ``COMMAND.QUARANTINE_RELEASE`` or a new ``CPL_TIMEOUT``
can put the reads of a longer interval on one tick, and their folds still
take a cycle each. The tag goes into quarantine at age 0 when its fold is
done, and a tick that finds a quarantined tag at age 2 frees it. A completion
for a tag in quarantine is unexpected.

Freeing by completion and closing by timeout are one transition of the tag's
state. If a completion is looked up in the cycle in which a tick would time
out its tag, the completion wins and the timeout does nothing. A completion
looked up in the next cycle comes too late and is unexpected. Whichever comes
first, the other finds the tag no longer outstanding.

After reset every tag is in quarantine, and the first three ticks come at
twice the longest period the register can hold (``2 * 16 * 65535`` cycles),
whatever the value of ``CPL_TIMEOUT``. Before the reset a read could live for
up to six ticks of the longest period (three to its timeout and three in
quarantine), so a completion for a read posted before the reset is dropped
even when software had set a longer timeout than the reset value. After these
three slow ticks the prescaler runs at ``P`` again.

Writing 1 to ``COMMAND.QUARANTINE_RELEASE`` frees every tag in quarantine at
once, except a timed-out tag whose fold is still to be done, which enters
quarantine when its fold is done. It also ends the slow ticks after reset and
restarts the prescaler at ``P``. Software uses it after a cold start or a link
reset, when no completion can be on its way.

The quarantine rests on one rule for the system: every completion arrives
within ``5P`` cycles of its read's header. A completion that comes later than
its tag's quarantine can be taken for a newer read's data.

Completions
-----------

``cpl_hdr`` is the 3 DW completion header, DW0 in ``[31:0]``, DW1 in
``[63:32]`` and DW2 in ``[95:64]``, bit-ordered like the request headers.
The block reads these fields:

.. list-table:: Completion header fields used
   :header-rows: 1

   * - field
     - bits
   * - Fmt, Type
     - DW0[31:29], DW0[28:24]
   * - T9, T8, Tag[7:0]
     - DW0[23], DW0[19], DW2[15:8]
   * - EP (poisoned)
     - DW0[14]
   * - Completion status
     - DW1[15:13]
   * - Byte count
     - DW1[11:0]

The controller splits completions at 64-byte boundaries and returns the
completions of one read in address order. Each beat of a completion carries
one 64-byte aligned line of host address space, byte ``j`` of the line on
``cpl_data[8j+7:8j]``. A completion with data has one beat for each line from
its first byte to its last. A completion without data has one beat, with
``cpl_sop`` and ``cpl_eop`` both set, whose data is ignored. ``cpl_be`` is
not used. Each line of a read is carried by exactly one beat, so the block
writes whole lines and releases only the descriptor's bytes.

The first byte of a completion lies ``R - byte_count`` bytes after the first
byte of its read of ``R`` bytes. Its first beat is therefore the read's line
``(s + R - byte_count) / 64`` (integer division), where ``s`` is the offset of
the read's first byte in its line. Beat ``k`` of the completion is the read's
line after that plus ``k``.

A completion is handled as follows:

- A completion is unexpected if its Fmt and Type are other than Cpl (000,
  01010) or CplD (010, 01010), if its tag is not outstanding, or if its byte
  count is zero or larger than the read. All its beats are dropped and the
  drop is counted in ``DROP_COUNTS.UNEXPECTED``.
- With status SC and data, each beat is written into its reorder line. The
  completion's lines are folded into the descriptor's arrival bitmap after
  its last beat. If EP is set, those lines, and only those, are marked with an
  error. If the completion carries the read's last line, it frees the tag,
  and every line of the read that has still not been written is folded with
  an error, because the completions of one read arrive in address order and
  a missing one is lost. Beats past the read's last line are dropped.
- Any other status (UR, CA, CRS and the reserved codes), or status SC without
  data, ends the read. Every line of the read that has not arrived is folded
  with an error, and the tag is freed.
- A timeout ends the read in the same way. Every line that has not arrived is
  folded with an error, and the timeout is counted in
  ``DROP_COUNTS.TIMEOUTS``.

A line marked with an error, by EP or by an error fold, is released as zero
bytes, each release beat that carries a byte of such a line has ``rel_err``
set, and the descriptor's completion entry has its data error bit set.

A completion with a status other than SC ends its read whatever its byte
count. The byte count is checked only for status SC, so an SC completion
without data and with a bad byte count is unexpected. A completion with a
bad Fmt or Type, or with a tag that is not outstanding, is unexpected
whatever its status. ``DROP_COUNTS.UNEXPECTED`` counts each dropped
completion once, at its first beat. Beats dropped after reset before the
first ``cpl_sop``, and beats past a read's last line, are not counted.

``cpl_ready`` is high in every cycle after reset, except that the block holds
it low while timed-out reads wait for their folds, for at most 16 cycles in a
row.

Release stream
--------------

Each slice releases its descriptors in posting order, so the descriptors of
one queue leave in posting order. A descriptor of length ``L`` leaves as
``ceil(L / 64)`` beats. Beat ``k`` carries descriptor bytes ``64k`` to
``64k + 63``: byte ``64k + j`` on ``rel_data[8j+7:8j]``, with
``rel_keep[j]`` set for every byte below ``L``. Bytes whose keep bit is clear
are zero. ``rel_sop`` marks beat 0 and ``rel_eop`` the last beat.
``rel_queue`` and ``rel_cookie`` carry the descriptor's queue and cookie on
every beat. A descriptor with a bad length releases no beat.

The four slices share ``rel_`` beat by beat, so beats of descriptors of
different slices interleave. The beats of one descriptor stay in order, and a
descriptor's beats are never interleaved with those of another descriptor of
the same slice. The slices are served round robin by beat, so at most three
beats of other slices leave ahead of a beat that a slice has waiting. Which
slice goes first is free.

Completion entries and rings
----------------------------

When a descriptor retires (its last byte has been read out of the reorder
buffer, which can be before its beat is taken on ``rel_``, or it has a bad
length and reaches the head of its slice) the block forms a 16-byte completion
entry and writes it to ring ``q`` of the descriptor's queue.

.. list-table:: Completion entry, bits of the 128-bit little-endian entry
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - cookie
   * - [21:16]
     - queue
   * - [22]
     - data error, set when some line was folded with an error
   * - [23]
     - bad length
   * - [36:24]
     - length, as ``dsc_len``
   * - [79:64]
     - ring index, the entry's position in the ring counted from the ring's
       enable, modulo 65,536
   * - [127]
     - phase
   * - others
     - zero

Ring ``q`` holds ``2^RING_SIZE[q]`` entries of 16 bytes at ``RING_BASE[q]``.
Entry ``n`` of the ring (``n`` counts entries since the ring was enabled) is
written to ``RING_BASE + 16 * (n mod 2^RING_SIZE)``. Its phase bit is 1 on
the first pass through the ring after the enable, 0 on the second, and so on,
so the host finds new entries without a producer index.

Four consecutive entries of a ring share one 64-byte line. The block sends a
line when its fourth entry has been formed, or when the flush timer of the ring
expires with entries of the line not yet sent. A posted write carries exactly
the entries formed since the line was last written. Its address is that of its
first entry, its length is 4 DW per entry, and entry slot ``t`` of the line
(``n mod 4``) travels on ``rq_wr_data[128t+127:128t]``. Data bytes outside the
written entries are zero. A line flushed with one, two or three entries is
completed later by a write of the remaining slots, so the host never sees an
entry twice or a stale entry with the current phase.

An entry is formed when the ring writer takes it from its slice's entry queue,
one to a few cycles after the slice offers it, and later while writes wait for
``rq_wr_ready``. A shared flush timer ticks every
``T = max(1, RING_FLUSH_TICK)`` cycles. A line whose first unsent entry was
formed before a tick is sent at the next tick after that one, so between
``T + 1`` and ``2T`` cycles after the entry, plus the wait for ``rq_wr_ready``
and for other rings due at the same tick (lower ring numbers go first).
Whether an entry formed in the cycle of a line's write goes into that write or
the next is free.

The writes of one ring leave in entry order. Among rings the order is free.

A write header is a memory write (Fmt 010 with 3 DW, 011 with 4 DW, Type
00000), with Length in DWs, the requester ID, a tag of zero, Last DW BE 1111,
First DW BE 1111, and the address as for reads. The 4 DW format is used when
the address's bits 63 to 32 are not zero.

The block does not know how far the host has read a ring. The number of
descriptors posted to queue ``q`` whose completion entries the host has not
yet consumed must not exceed the ring's size. The driver of the DMA read
engine enforces this, since it both posts the descriptors and consumes the
entries. A ring that overflows overwrites entries that the host has not read.

Configuration
-------------

Configuration packets are sequences of 64-bit words on ``cfg_in_``, the last
marked by ``cfg_in_last``. Each request gets one response packet on
``cfg_out_``, in request order.

.. list-table:: Request and response words
   :header-rows: 1

   * - word
     - bits
     - field
   * - request header
     - [63:60]
     - opcode: 1 write, 2 read
   * -
     - [47:32]
     - transaction ID, returned in the response
   * -
     - [15:0]
     - register index
   * - write data
     - [63:0]
     - the register's new value
   * - response header
     - [63:60], [47:32], [15:0]
     - the request's opcode, ID and index
   * -
     - [59:56]
     - status: 0 done, 1 bad index or value, 2 bad packet, 3 ring enabled, 4 ring not configured
   * - read data
     - [63:0]
     - follows a read response with status 0

A write request is two words and a read request is one word. A packet of
another length, or with another opcode, gets status 2 whatever its index and
changes nothing.
Response headers with status other than 0 have no data word. Reserved bits are
written as zero and read as zero.

.. list-table:: Registers (64 bits each, by index)
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x0000_0001_0043_5242
     - block identifier and version 1
   * - 0x0001
     - CONTROL
     - RW
     - 0x0000_0000_0000_0003
     - [1:0] READ_SIZE (64, 128, 256, 512 bytes), [31:16] REQUESTER_ID
   * - 0x0002
     - CPL_TIMEOUT
     - RW
     - 0x0100
     - [15:0] tick period in units of 16 cycles
   * - 0x0003
     - COMMAND
     - WO
     - 0
     - [0] QUARANTINE_RELEASE, reads as zero
   * - 0x0004
     - RING_FLUSH_TICK
     - RW
     - 0x0100
     - [15:0] flush timer tick in cycles
   * - 0x0005
     - RING_ENABLE
     - RW
     - 0
     - bit ``q`` enables ring ``q``
   * - 0x0006
     - DROP_COUNTS
     - RO
     - 0
     - [31:0] UNEXPECTED, [47:32] TIMEOUTS, [63:48] DISABLED_RING, each
       saturating
   * - 0x0100 + q
     - RING_BASE[q]
     - RW
     - 0
     - [63:6] base address of ring ``q``
   * - 0x0140 + q
     - RING_SIZE[q]
     - RW
     - 0
     - [3:0] log2 of the entry count, 2 to 15
   * - 0x0180 + q
     - RING_STATUS[q]
     - RO
     - 0
     - [15:0] index of the next entry, [16] its phase

Other indices, and writes to the read-only registers, get status 1. A
RING_SIZE value below 2 gets status 1 and changes nothing, and this check comes
before the check for an enabled ring. RING_BASE and RING_SIZE of an enabled
ring cannot be written (status 3). Enabling a ring whose base or size has not
been written since reset gets status 4, and the whole RING_ENABLE write
changes nothing. Until written, RING_BASE and RING_SIZE read as zero. Reserved
bits of a written value are ignored.

Only a change of a ring's enable bit from 0 to 1 starts the ring, at entry 0
with phase 1 and an empty line. Writing 1 to the bit of an enabled ring changes
nothing. Clearing the bit discards the ring's entries that have not been sent,
and counts each in ``DROP_COUNTS.DISABLED_RING``. An entry formed for a
disabled ring is dropped and counted there too. A disabled ring's RING_STATUS
keeps its last index and phase until the ring is enabled again.

Software disables a ring only when every entry of its queue has been written
to the host, and an entry can wait up to ``2T`` cycles for its flush. If the
ring is disabled sooner, each entry formed around the change is either
written once, with its correct content, or dropped and counted, and which one
is free. Before enabling a
ring, software clears the ring's memory in the host (or at least every phase
bit), because a ring starts again at entry 0 with phase 1, so an old entry left
there would read as new.

A write takes effect before its response is sent, and a read returns the value
after every earlier request. Software changes ``READ_SIZE`` and
``REQUESTER_ID`` only while no descriptor is in flight. A read posted around
such a change may use the old or the new value, and every read still lies
within one boundary of the size it uses. A new ``CPL_TIMEOUT`` or
``RING_FLUSH_TICK`` takes effect within one period of the old value.

Throughput and latency
----------------------

The block accepts one completion beat and sends one release beat in each
cycle. Each slice writes and releases up to one line per cycle. A reorder line
is held from the pick of its read until its credit is back at the read
scheduler, about the round trip plus 95 cycles, so the 512 lines of the four
slices sustain the full rate only up to reads returned 385 to 448 cycles
after their post (417 on average), and only while the traffic is spread over
the slices, because one slice holds 128 lines. The sustained workload
therefore sends successive descriptors to slices 0, 1, 2, 3 in turn, with a
random queue within each slice. With 4 KB descriptors at 64-byte aligned
addresses and reads returned 468 to 531 cycles after their post (500 on
average, out of order within that 64-cycle window), the steady state reaches
58.95 bytes per cycle in (``cpl_``) and 58.91 out (``rel_``) in the workload
run at seed 1 in the release run of 80bf58a. No block that posts a read only
with room for its lines reaches the full rate at that round trip with 512
lines (Cymophane-CRB plan, section Best rate of any design at that round trip).

The post rate of two lines a cycle sets how a cold start fills the reorder
lines. At the header rate of eight lines a cycle, the first 512 lines are
posted in about 64 cycles and come back over about 500 cycles in an order far
from their posting order, so many lines arrive long before the lines ahead of
them. At full link load ``rel_`` is no faster than ``cpl_``, so the lines that
wait for release at the end of that first wave stay waiting for the rest of
the run, and only a cycle without a completion beat lets one of them drain.
They take up the lines that would otherwise let reads be posted ahead of the
host, and each is paid for later with one cycle in which the host has no
completion due. Spread over about 256 cycles, the first wave returns close to
its posting order and leaves no such queue. After a stall on ``dsc_``,
``rq_rd_ready`` or the tags, reads of an even number of lines catch up at
twice the link rate, reads of three to seven lines at 1.5 to 1.75 lines a
cycle, and single-line reads not at all. A stall on ``rel_ready`` or on line
credits cannot be caught up, since credits return at the rate of ``rel_``.

The steady state is measured over a window that starts once the first 16
descriptors (four a slice) have been released, which is past the gap that the
first wave of reads leaves one round trip later, and ends when the last
descriptor is accepted. Bytes are counted at the pins (completion data bytes
of accepted beats, and ``rel_keep`` bits of sent beats) and divided by the
window's cycles. An unaligned 4 KB descriptor needs 65 completion beats for 64
release beats, so a workload of unaligned descriptors cannot reach 64 bytes
per cycle on both streams at once.

The latency from a completion's last beat at the pins to the first released
byte that the completion makes available at the pins is fixed and at most 16
cycles, when the descriptor is at the head of its slice, ``rel_ready`` is high
and no other slice releases. It is counted from the cycle in which the
``cpl_eop`` beat is accepted to the cycle in which that ``rel_`` beat is
valid.

Requests that meet
------------------

.. list-table:: Outcome where requests can meet on one resource
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - tag bank: lookup against allocation write
     - The lookup is served. The write waits in a two-entry buffer of its
       bank, which lookups also search, so a completion for a tag whose entry
       is still in the buffer finds it. The buffer drains in order, and a
       lookup that matches two entries of one tag takes the newer. The pool
       issues a tag only from a bank whose buffer has room.
   * - tag state: free by completion against timeout
     - One transition. The first wins, and in the same cycle the completion
       wins.
   * - bitmap write port: fold against clear
     - There is no clear write. Allocation sets a fresh flag of the slot, a
       fold for a fresh slot writes the whole word, and a read of a fresh slot
       gives zeros. Allocation reaches the slice at least 10 cycles before the
       earliest fold for the slot.
   * - prefetch read against a fold to the same slot
     - The memory returns the old word when written in the same cycle. Every
       fold for the prefetched slot from the read's cycle on is also ORed into
       the prefetch register.
   * - reorder line: write and read of one line
     - Cannot meet. A line is read only after its arrival bit is set, which
       happens after its write, and written again only after it has been read
       and returned as a credit.
   * - ring context: configuration access against ring writer read
     - Context is written only while the ring is disabled, and the ring writer
       reads only enabled rings, so the data never meet. On the memory port
       the ring writer goes first and the configuration access waits.
   * - combining line: read-modify-write of one ring
     - Back-to-back entries of one ring are merged through a forwarding
       register, so each entry sees all earlier ones.
   * - ring reprogramming with entries in flight
     - Each such entry is written once or dropped and counted (see
       `Configuration`_).

Slice partition ports
---------------------

``crb_slice`` has ``core_clk``, its own ``core_rst_n`` (driven by the top's
reset pipeline), ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, and
these groups. Every port is registered inside the slice next to its pin and
by the top next to the slice.

.. list-table:: crb_slice ports
   :header-rows: 1
   :widths: 30 10 60

   * - ports
     - dir
     - meaning
   * - ``cw_wr_valid``, ``cw_wr_line[6:0]``, ``cw_wr_err``, ``cw_wr_data[511:0]``
     - in
     - write one beat into reorder line ``cw_wr_line``. ``cw_wr_err`` marks
       the line as poisoned, and a write without it clears the line's mark.
   * - ``cw_fold_valid``, ``cw_fold_slot[5:0]``, ``cw_fold_first[6:0]``,
       ``cw_fold_count[2:0]``, ``cw_fold_line[6:0]``, ``cw_fold_err``
     - in
     - fold descriptor lines ``first`` to ``first + count`` of ``slot``
       (reorder lines from ``cw_fold_line`` on) into the arrival bitmap. With
       ``err``, lines of the range that have not been written are also
       marked as errors. A line of the head that has already been read out,
       and a line written in the fold's cycle at the pins, count as written.
   * - ``da_valid``, ``da_slot[5:0]``, ``da_queue[5:0]``, ``da_cookie[15:0]``,
       ``da_offset[5:0]``, ``da_length[12:0]``
     - in
     - allocate ``slot`` to a descriptor (start offset in its first line,
       length)
   * - ``cr_line``, ``cr_slot``
     - out
     - ``cr_line`` is high for one cycle for each reorder line read out, in
       the cycle of its memory read, and ``cr_slot`` for each slot retired
   * - ``rl_avail``
     - out
     - one more release beat has been committed. Its grant may come at the
       slice's pin from the second cycle after the announce on.
   * - ``rl_ready``
     - in
     - grant of one announced beat
   * - ``rl_valid``, ``rl_sop``, ``rl_eop``, ``rl_err``, ``rl_queue[5:0]``,
       ``rl_cookie[15:0]``, ``rl_data[511:0]``, ``rl_bytes[6:0]``
     - out
     - the granted beat, exactly 2 cycles after the cycle in which
       ``rl_ready`` is high at the slice's pin, so at most one beat arrives
       at the top in any cycle. ``rl_bytes`` is the count of valid bytes (1
       to 64), and the ``rl_data`` bytes past it are zero.
   * - ``ce_valid``, ``ce_queue[5:0]``, ``ce_cookie[15:0]``,
       ``ce_length[12:0]``, ``ce_status[1:0]``
     - out
     - one completion entry, with status bit 0 for a data error and bit 1
       for a bad length
   * - ``ce_ready``
     - in
     - return of one entry credit, of which the slice has 4 after reset

The top allocates slots in order (slot numbers 0 to 63, wrapping) against the
slot credits, and reorder lines in order (0 to 127, wrapping) against the line
credits, so a descriptor's lines are contiguous in the ring and the slice
releases lines strictly in ring order. The top never grants more release
beats than have been announced, and grants at most one beat in any cycle over
all four slices. A slice must therefore be able to send every announced beat 2
cycles after its grant, whenever the grant comes. It announces a beat only
once the beat is in its output queue, or certain to be there by then. The
top's input register and grant register put at least two cycles between an
announce leaving the slice and its grant arriving.

The top sends an error fold for a read only between completions of that
read, never between the beats of one of them, because a line that is written
but not yet folded counts as arrived in a slot other than the head.
