======================
Gniezno-TCT block plan
======================

Design
======

Gniezno-TCT (top module ``tct``) is the IPv6/IPv4 translation conformance
engine of the network test ASIC, one block per 200GbE test port. It sends
UDP frames from 256 stream templates to a translator under test and checks
what comes back. Each frame carries a 128-bit tag with its stream, sequence
number and transmit timestamp. For each frame sent, the expectation builder
works out the header that a correct stateless translator would return
(RFC 7915, sections 4.1 and 5.1, with the address mapping of RFC 6052,
section 2.2), reduces it to a CRC-32 digest and stores it in a hashed
table. The receive checker parses the returning frame
of either family, checks its checksums and tag, looks the tag up, compares
digests and removes the entry. Per-stream statistics are kept in SRAM, and a
background aging scan counts as lost the entries whose frames never return.

The block is one flat ASAP7 partition. The core runs on ``core_clk`` at
941 ps (1.0625 GHz) and the AXI4-Lite control slave on ``ctl_clk`` at
1,882 ps. The parameter ``WAYS`` (3 to 6) sets the number of table ways. The
block is built with ``WAYS`` at 3, the default of ``tct``, so the table holds
768 entries. What software and the MAC see at the ports is specified in
``doc/interface.rst``. This plan covers how the block is built.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Contents
   * - ``tct``
     - both
     - Top level, wiring only
   * - ``tct_ctl``
     - ``ctl_clk``
     - AXI4-Lite slave, ID and STATUS, 16 staging and 16 snapshot words,
       ctl side of the command handshake
   * - ``tct_sched``
     - ``core_clk``
     - Core settings, 256 stream enable flops, round-robin pick, pacing,
       output-buffer credits, global counters, core side of the command
       handshake
   * - ``tct_gen``
     - ``core_clk``
     - Template and transmit-state read, output buffer, tag with CRC-16, UDP
       checksum, beats to ``tx_axis``
   * - ``tct_expect``
     - ``core_clk``
     - RFC 7915 header mapping with the RFC 6052 prefix, compare record,
       CRC-32 digest, table entry and hashes
   * - ``tct_hash``
     - none
     - One CRC-8 hash of {stream, sequence} per way, used on both sides
   * - ``tct_table``
     - ``core_clk``
     - ``2*WAYS`` way macros, ``WAYS*256`` valid flops, slot arbiter,
       insert, lookup and remove, aging scan
   * - ``tct_rx``
     - ``core_clk``
     - Beat alignment, Ethernet, IPv4 or IPv6 and UDP parse, checksums, tag
       check, compare record and digest, checksum verdict, events
   * - ``tct_stats``
     - ``core_clk``
     - Per-stream read-modify-write of the receive state, lost-event queue,
       forwarding, record commands
   * - ``tct_sram_256x64``, ``tct_sram_256x128``
     - ``core_clk``
     - SRAM wrappers around ``fakeram_256x64`` and ``fakeram_256x128``
   * - ``tct_clock_gate``, ``tct_reset_sync``
     - either
     - ICG wrapper (``ICGx1_ASAP7_75t_L``) and two-flop reset synchronizer
   * - ``tct_crc16``, ``tct_crc32``, ``tct_csum``
     - none
     - Parallel CRC-16 and CRC-32 next-state functions, and the
       one's-complement sum of a 256-bit word (sum of the words
       ``data[16k+15:16k]`` with end-around carry, not inverted). ``tct_csum``
       is not instantiated in ``tct``, since the generator and the receive
       checker form their sums themselves.

Transmit path
=============

The scheduler picks the next enabled stream after the last one issued
(round robin, wrapping at 255) and issues it when ``CONTROL.run`` is set, at
least one stream is enabled, an output-buffer credit is free and at least
``max(3, PACING)`` cycles have passed since the previous issue. With all
streams enabled, ``PACING`` at 3 or less and credits free, it issues a frame
once in three cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - G0
     - Issue. The four template macros and the transmit-state macro are read
       at the stream's address.
   * - G1
     - Read data arrive. The 512-bit template, the family flag (EtherType
       0x86DD), the stream and the sequence number (``next sequence`` of the
       record) are registered for the builder and the checksum stages.
   * - G2
     - The transmit state is written back as {sequence + 1, count + 1}, so a
       stream picked again three cycles after G0 reads the new value. The
       fixed part of the UDP checksum is summed in three groups of 16-bit
       words (the addresses, the rest of the pseudo-header and UDP header,
       and the signature, stream and sequence of the tag). The groups are
       summed for both families and the family flag picks the result.
   * - G3
     - The three group sums are added, still without the end-around carry.
   * - G4
     - The sum is folded to 16 bits and the slot is written with header bytes
       0 to 61, the tag fields, the frame length, the family flag and the
       partial checksum. The slot then waits for its insert result.

The output buffer has five slots, and credits count slots. A slot does not
hold the zero payload fill, because the fill is generated at the output, so
a 9,216-byte frame takes no more storage than a 64-byte one. Insert results
return in issue order. A refused slot is dropped when it reaches the head,
also while older frames are still going out, and its frame never appears on
``tx_axis``, but its sequence number stays consumed. Slots are refilled in
ring order, so the credit of a dropped slot returns only after the credit of
every older slot.

An accepted slot at the head starts in cycle H0, where ``tod_time`` is
sampled. In H1 the sample becomes the timestamp, the tag CRC-16 and the
timestamp's share of the UDP checksum are computed and registered, and the
first beat is loaded. The first beat is presented in H2, and the final UDP
checksum is added as the beat that carries it is loaded. Until the first
beat is accepted, ``tod_time`` is sampled again in every cycle and the
timestamp, CRC-16 and checksum share follow it one cycle behind. They freeze
in the cycle before the first beat is accepted, so the timestamp is always
``tod_time`` of the cycle two before that acceptance, whether the wait was
for the previous frame's last beat or for ``tready`` on the first beat. This
works because all three fields travel in beat 1 or later. Queueing inside
the block and back-pressure on the first beat therefore stay out of the
measured latency, and an RTL assertion holds the two-cycle distance. The
next head starts in the cycle the previous frame's last beat is
loaded, so frames leave back to back with no idle cycle between them. Within
a frame ``tvalid`` stays high from the first beat to the last, and
``tready`` only pauses the beats. The slot is released when its last beat is
accepted.

``tx_axis_tready`` reaches only the data inputs of flops. The clock gates of
the head registers, the time sample, the stamp and the output registers open
on registered conditions that cover every cycle in which a load can happen
(for the output registers, ``head_stage`` or more beats still to come). The
exact load, which depends on ``tready``, then picks between each flop's new
value and its old one. A gate's clock arrives about 230 ps ahead of its
registers' clock, and ``tready`` into the output gate's enable missed setup
by 60.4 ps at the slow corner (run record "route-w4-1: the frozen RTL to
GDS, and a rehearsal sign-off run", section "Setup paths after the tree").
The change adds no cycle, so the beats, the timestamp and the slot release
keep their timing at the port.

The builder works beside the checksum stages from the same registered
template. In G2 it maps the header (4 to 6 or 6 to 4) and registers the
compare record, and takes the insert time from the age counter (its value of
G2, see below). In G3 it computes the CRC-32 digest (a
416-bit XOR tree, which fits in one stage) and the ``WAYS`` hashes and
registers the entry, and ``insert_valid`` is high in G4. Because a frame
leaves only after its insert result, a returning frame always finds its
entry written.

Expectation table
=================

Each way holds 256 entries of 128 bits in two 256x64 macros (way ``w`` keeps
entry bits 127:64 in macro ``2w`` and 63:0 in macro ``2w+1``). The valid bits
are flops. The slot index in way ``w`` is a CRC-8 of the 40-bit key {stream,
sequence}, MSB first, initial value zero, with no reflection and no final
XOR.

.. list-table::
   :header-rows: 1

   * - Way
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Polynomial
     - 0x07
     - 0x1D
     - 0x31
     - 0x9B
     - 0x2F
     - 0xD5

Slot schedule
-------------

The macros serve one operation a cycle. A lookup reads all ways, an insert
writes one way and an aging check reads all ways. Lookups come first, then
inserts, then aging. Lookups and inserts each come at most once in three
cycles, and at full rate each three-cycle window holds one lookup, one insert
and one cycle for aging, as in this example.

.. list-table::
   :header-rows: 1

   * - Cycle
     - n
     - n+1
     - n+2
     - n+3
     - n+4
     - n+5
   * - Macros
     - lookup read
     - insert write
     - aging read
     - lookup read
     - insert write
     - aging read

An insert is served in the cycle after ``insert_valid``, or in the one after
that when a lookup takes the first, so it cannot starve. A lookup is never
delayed, because the receive pipeline cannot wait.

Insert
   When ``insert_valid`` arrives, the entry and the hashes are held, and the
   free flag of each way is read from the valid flop at ``hash_w``, with a
   clear decided in the same cycle forwarded. While the insert waits, clears
   decided on its slots are added to the flags. In the cycle it is served,
   the insert takes the lowest free way, writes the entry there and sets the
   flop, so that cycle holds only the way pick and the set decode.
   ``insert_done`` and ``insert_accepted`` follow one cycle later. If no way
   is free, the insert is refused (``insert_done`` with ``insert_accepted``
   low).

Lookup
   Counting the cycle in which the tag beat is accepted at ``rx_axis`` as
   cycle 0, the receive side registers the key in cycle 1 and the hashes in
   cycle 2. In cycle 3 ``lookup_valid`` is high and all ways are read. The
   macro data arrive late in cycle 4, so each way compares them with the
   key and ``lookup_digest`` in slices of 20 bits or less, and the slice
   flags and the way's valid flop (with the clear of that cycle forwarded)
   are registered at the end of cycle 4. In cycle 5 the flags are combined,
   the hit is decided, a way is chosen (the lowest whose key and digest
   match, else the lowest with the key), its valid flop is cleared and the
   result is registered. The result is high in cycle 6 for
   one cycle. RTL assertions hold the result to exactly six cycles after the
   tag beat and three cycles after ``lookup_valid``.

Aging
   A scan pointer walks the slot indices 0 to 255. A check is started in a
   cycle with no lookup and no waiting insert when aging is enabled, the
   lost-event queue has room for ``WAYS`` more events and no other check is
   in flight (from its read until its lost events have been passed on). The
   aging time ``age_time`` is ``age_counter[TIME_SHIFT +: 24]``, registered
   in the generator, which owns the counter because it sees the transmit
   stall. It lags the counter by one cycle, and the lower bound of the window of fresh
   entries, the time less ``AGING_TIMEOUT``, is formed in the read cycle one
   byte at a time. In the next cycle each way's insert time is compared with
   the time and the bound byte by byte and the flags are registered. Two
   cycles after the read, each way whose flop is still set and whose age
   ``(now - insert_time) mod 2^24`` exceeds ``AGING_TIMEOUT`` is cleared and
   reported as a lost event. Several ways can expire in one check, which is
   why a check waits for room for ``WAYS`` events.

Consistency rules
-----------------

Decisions use the valid flops as they stand in the cycle after the read,
with that cycle's clear forwarded. No insert is served in a read cycle, and
an insert only sets a flop that is clear, so a way that an insert wrote
after the read counts as empty, for a lookup and for aging alike. A lookup
decision and an aging decision cannot fall in the same cycle, because their
reads are in different cycles. An entry cleared by aging and then reached by
a late lookup is a miss, so no entry is counted both lost and good.

Receive path
============

The receive checker keeps the lookup pipeline above and, beside it, the
parse and checksum work of the frame. Every beat is registered at the port
and decoded in the next cycle. The EtherType is taken as beat 0 is accepted
and selects IPv4 or IPv6, and the compare record is filled from the received
header as it stands. Because CRC-32 is linear, the digest is the CRC of the
part of the record in beat 0 (from the initial value) XOR the CRC of the
part in beat 1 (from zero). Beat 0 need not be kept, and the digest is
registered as beat 1 is decoded, ahead of the compare in cycle 4. The tag
is checked in cycle 1, with its CRC-16 and signature compare formed for both
families and the family picking the result.

The IPv4 header checksum and the UDP checksum are kept as two carry-save
rows of 16 bits. The carry out of bit 15 wraps to bit 0, since 2^16 is 1
modulo 0xFFFF, so no carry ripples until the verdict. For the UDP checksum
the 16 words of a beat and one pseudo-header word are reduced to four rows
in one stage and added into the two running rows in the next. The verdict
tests the two rows for zero modulo 0xFFFF two cycles after the last beat is
decoded. The latency (receive time less tag timestamp) is split at bit 20.
The low difference and both high differences, with and without a borrow,
are registered with the hashes in cycle 2, and the borrow picks one in
cycle 3. Because the checksum verdict is known only after ``tlast``, the
lookup result waits, one frame deep, and the frame's statistics event is
issued once both the result and the verdict are in. ``tuser`` on the last
beat plays no part in the parse, the tag check or the verdict. It travels
with the frame end as a MAC error flag on the event, and the statistics
unit then counts only the MAC error (word 11 of the record).

``rx_axis_tready`` is registered and is computed from the state that the
port will have in the next cycle. It drops only for a beat that would be a
tag beat within two cycles of the previous one, which keeps tag beats at
least three cycles apart. The one-frame wait needs no back-pressure, because
a frame's verdict is in four cycles after its last beat and the next
frame's result comes six cycles after the next tag beat. RTL assertions
check that the wait never overflows. At 64-byte frames back to back, one
frame per three cycles or slower, ``tready`` stays high.

Statistics
==========

Each event is a read, a modify and a write of the stream's 384-bit record in
the three receive-state macros. In the cycle after the read (the capture
cycle) the read data passes one select and is registered, the record is
modified in the cycle after that, and the new record then waits in a
two-entry write queue for a cycle without a read. The capture register is
there because the macro clock arrives late after the tree. In the run
record "route-w4-1: the frozen RTL to GDS, and a rehearsal sign-off run"
(section "Setup paths after the tree"), the read followed by the whole
modify logic missed setup by 61 ps at the slow corner. With the register,
no stage between flops holds more than one 32-bit add or compare.

Receive events read at once and come at least three cycles apart, which an
RTL assertion checks. Queued writes come next. Lost events and record
commands use the cycles left, and only while the write queue is empty and
no operation is in its capture cycle. We call such a cycle free. The unit
sustains one receive event per three cycles plus lost events and commands in
the remaining SRAM cycles, which at full receive rate is one lost event or
command every six cycles.

An older update of the same stream that has not been written when an
operation reads the SRAM is in the write queue in that operation's capture
cycle, unless it was issued in the cycle just before. Because of the rules
above, that can only be a lost event or a command followed by a receive
event of its stream. Behind a lost event the receive event adds the lost
count as well as its own, and behind a command write it starts from the
written record. Both records are written in order, and the later one
holds both updates. The source of the record (either queue entry, the SRAM
or the written record) is chosen in the read cycle and registered, so the
capture cycle sees only a select on the wide record. The modify cycle adds
the latency to the low word of the latency sum and passes the counters on
unchanged, with one increment bit a word (the carry into the high word of
the sum among them) and flags for a new latency minimum, maximum and
highest sequence. These updates are carried with the queued record and
applied where the queue is read, for the SRAM write and for forwarding
alike, which keeps the counter adders out of the modify cycle.

Lost events wait in a queue of ``2*WAYS`` places, and the unit raises
``lost_room`` while the queue, counting the arrivals of the cycle, has room
for ``WAYS`` more. A command write takes the written record as its source
and goes through the same write queue, so earlier events apply before it
and later events to the written record. A read command returns the
captured record. Either is done in its modify cycle, two cycles after it is
issued.

A waiting command takes every second free cycle from the lost events. It
does not pass the lost events of its stream that were queued before it
started. These are marked in the command's first cycle and unmarked as they
issue, and lost events that arrive later are not marked, so they may be
applied after the command. A stream that keeps losing frames therefore
holds a command back by one queue length at most. The bound follows from
two figures:

- At most ``2*WAYS`` lost events issue before the command, because every
  marked event was in the queue when the command started, and once none is
  left the command takes the next free cycle.
- With every free cycle used, the next free cycle comes at most seven
  cycles later, for any receive events that are at least three cycles
  apart. The worst pattern has receive events alternately four and three
  cycles apart, with one free cycle in every seven.

A command is therefore issued within ``7*(2*WAYS+1)`` cycles of its first
cycle and done two cycles later, that is at most 50 cycles after its start
at three ways, and at most 8 cycles with receive events alone.

Sequence numbers wrap after about 14.4 s at 297.6 Mframes/s on one stream,
so the highest sequence is compared as a serial number (modulo 2^32 with a
half-range window).

Commands and settings
=====================

Software reaches the SRAMs and the core settings indirectly. A record is
staged in ``STAGE0..15`` and committed by a write to ``COMMAND``, and a read
command copies a record into ``SNAP0..15``. The ctl side holds opcode, index
and staged data stable and toggles ``cmd_req``. ``tct_sched`` sees the toggle
and, as the command starts, registers its own copy of the write flag, stream
and data (521 flops behind one clock gate), laid out for the owning unit. The
unit works from that copy until its done, because a ctl reset clears the
STAGE words and the opcode and index while a cut command runs on in the core.
``tct_sched`` then toggles ``cmd_ack`` with ``cmd_snapshot`` and ``cmd_error``
held stable. A ctl reset marks a command still running in the core as
abandoned, and its finish then toggles no ``cmd_ack``. No command starts in
the cycle in which an RXSTATE_READ finishes, so that finish is never shared
with a new command's. The two clocks are
synchronous, so these signals are ordinary timed paths. Commands take macro
cycles that traffic leaves free and do not delay traffic.

The snapshot register takes its source (template, transmit state, receive
record or setting) through one AND-OR level with one-hot selects. An
RXSTATE_READ finishes one ``core_clk`` cycle after the statistics unit's
done, because the record is first registered as it arrives and is copied
into ``cmd_snapshot`` in the next cycle. The record leaves the statistics
unit through its forwarding select and counter increments, and that path
into the snapshot's source select missed setup by 48.1 ps at the slow corner
(run record "route-w4-1: the frozen RTL to GDS, and a rehearsal sign-off
run", section "Setup paths after the tree"). It now ends at the record
register with no select in front of it. The increment of the forwarded
counters in the statistics unit stays on this path.

All settings that the core uses (signature, prefix, prefix length, pacing,
aging timeout, time shift, run and aging enable, stream enables) are
``core_clk`` registers. A ctl reset therefore does not change what the core
generates or checks.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Memory
     - Macros
     - Use per frame
   * - Expectation table
     - ``2*WAYS`` x ``fakeram_256x64`` (6 at three ways)
     - Lookup reads all ways, insert writes one way, aging reads all ways
   * - Templates
     - 4 x ``fakeram_256x128``
     - One read
   * - Transmit state
     - 1 x ``fakeram_256x64``
     - One read, one write
   * - Receive state
     - 3 x ``fakeram_256x128``
     - One read, one write per event

The block holds 14 macros, 7 ``fakeram_256x64`` (6 + 1) and 7
``fakeram_256x128`` (4 + 3). Each macro has one port, a one-cycle read, and
a read-during-write that returns old data, which the design does not rely
on. Read data is undefined after a cycle with ``ce`` low, and each user
keeps a read-valid flag. Contents are random at power-up and survive a core
reset.

The field meanings of the template, transmit-state and receive-state
records are in ``doc/interface.rst``, since software writes them. Their
placement in the macros is as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Record
     - Macro placement
   * - Template (512 bits)
     - Template macro ``m`` (0 to 3) holds template bits ``[511-128m -: 128]``.
       Macro 0 holds header bytes 0 to 15, and macro 3 holds bytes 48 to 61,
       the frame length and the two spare bits.
   * - Transmit state (64 bits)
     - One word per stream, next sequence in bits 63:32 and frame count in
       bits 31:0.
   * - Receive state (384 bits)
     - Receive macro ``k`` (0 to 2) holds record words ``4k`` to ``4k+3``,
       word ``4k`` in bits 127:96.

Table entry
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - Stream
   * - 119:88
     - Sequence number
   * - 87:56
     - Digest
   * - 55:32
     - Insert time, ``age_counter[TIME_SHIFT +: 24]`` when the builder forms the entry
   * - 31:2
     - Zero
   * - 1:0
     - Spare bits of the template

Compare record
--------------

The record holds the fields of the header that comes back, in the
translated family. Bit 415 is the MSB. The builder fills it with the
expected values and the receive checker with the received ones. The
Ethernet header, the IPv4 IHL and the IP and UDP checksums are left out
(checksums are checked separately).

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 415:408
     - 8
     - IP version (4 or 6)
   * - 407:400
     - 8
     - IPv4 TOS or IPv6 traffic class
   * - 399:380
     - 20
     - IPv6 flow label (zero for IPv4)
   * - 379:364
     - 16
     - IPv4 total length or IPv6 payload length
   * - 363:356
     - 8
     - IPv4 protocol or IPv6 next header
   * - 355:348
     - 8
     - TTL or hop limit
   * - 347:332
     - 16
     - IPv4 Identification (zero for IPv6)
   * - 331
     - 1
     - IPv4 DF (zero for IPv6)
   * - 330
     - 1
     - IPv4 MF (zero for IPv6)
   * - 329:317
     - 13
     - IPv4 fragment offset (zero for IPv6)
   * - 316:189
     - 128
     - Source address (an IPv4 address sits in bits 220:189 with zeros above)
   * - 188:61
     - 128
     - Destination address (an IPv4 address in the low 32 bits)
   * - 60:45
     - 16
     - UDP source port
   * - 44:29
     - 16
     - UDP destination port
   * - 28:13
     - 16
     - UDP length
   * - 12:0
     - 13
     - Zero

The digest is a CRC-32 over the 416 bits, bit 415 first, polynomial
0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final XOR.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low. Each passes
through a two-flop ``tct_reset_sync`` in its domain, and all other flops
use the synchronized reset as a synchronous reset. We cannot assert reset
asynchronously, because ASAP7 scan flops have no asynchronous reset, so a
reset acts only while its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core alone
     - The valid flops clear (the table empties), the core settings and
       stream enables return to their reset values, pipelines, counters,
       the lost queue and the output buffer clear, and generation stops.
       SRAM contents survive. ``tx_axis_tvalid`` and ``rx_axis_tready`` are
       low during the reset, so a frame on the wire is cut short. The MAC
       resets both of its paths with ``core_rst_n``, so the first beat
       received after the reset starts a frame and is parsed as one.
       Operations cut by the reset give no done, result or lost pulse.
   * - Ctl alone
     - The AXI4-Lite slave, STATUS error flag, staging and snapshot words
       clear, and all AXI4-Lite ready and valid outputs are low during the
       reset. Traffic goes on and no core setting changes.
   * - Either
     - The command handshake flops of both domains clear, which keeps the
       toggles in step. A command in flight at a core reset ends with SLVERR
       and sets STATUS.error. A ``COMMAND`` write is not accepted in a
       ``ctl_clk`` cycle whose first edge finds the core in reset. One accepted
       as the core reset begins, in the middle of the cycle or at its first
       edge, counts as in flight at the reset.

Clocking and modes
==================

``core_clk`` (941 ps) and ``ctl_clk`` (1,882 ps) both enter near the middle
of the north edge. ``ctl_clk`` is divided by two from ``core_clk`` outside the
block, with its rising edges on every second ``core_clk`` rising edge. The
clocks are synchronous, so crossings are timed as ordinary paths with no
synchronizer and no exception. The constraints declare ``ctl_clk`` with a
period of 1,882 ps and waveform {0 941}.

One ``core_clk`` tree is built from the pin, with the SRAM clock pins on the
register tree so that a macro and the flops beside it see the same latency.
Left to itself, the tree builder puts the SRAMs on a macro tree of their own
and clocks them well ahead of their flops, so the flow takes their clock
pins off the net before the tree is built. Afterwards each SRAM gets a
``BUFx12`` beside its clock pin, fed from the net that drives the nearest
register leaf buffer, which gives it about the latency of that leaf. The
tree is built of SLVT ``BUFx12`` with clock wires estimated on M5, and the
clock gates are the SLVT ``ICGx1`` (see Clock tree sizes). The small
``ctl_clk`` tree comes out shallower, so buffers are added at its root until
its mean register latency lies within 10 ps of the ``core_clk`` mean at the
slow corner, well inside the 30 ps that the crossings allow. The constraints
are then read again, so that the port budgets count from the mean arrival of
the built tree, and setup and hold are repaired at both corners. Hold is
repaired to 10 ps of margin after the tree and to 15 ps after global
routing, since the routed wires took 11 ps off one repaired path in
route-w3-4. Global-route wires also misjudged setup there, by 25 ps (-8.0
ps repaired, -32.7 ps at sign-off), and in route-w3-5 by 8.7 ps (+0.05 ps
repaired, -8.6 ps at sign-off). Repair after global routing therefore aims
at 15 ps of setup slack, and its hold repair adds no cell that takes a path
below that. The same repair keeps 20% of the 320 ps slew limit free and
splits nets of more than 64 loads. In route-w3-5 a reset fan-out net of 86
loads from one buffer, spread over 30 um, read 356 ps at its far loads
after routing though its estimate had passed with 10% margin. The SRAM
write data of ``u_stats`` has narrow setup and hold windows at once, so
the setup margin leaves its hold repair little room (+0.5 ps in the stage
report of trial grt-w3-1). The last misses of a routed run
are repaired on the routed wires by threshold swap. An L or R cell and its
SL twin have the same footprint and pins, so the swap needs no new routing.
After detailed routing the flow writes a copy of the database, and a
session of its own extracts it as the final report does and moves the
cells of failing paths to SLVT, slowest stage first, aiming at 10 ps of
setup slack. A cell is swapped only where its output keeps 10 ps of hold
slack after 30% of its stage delay, more than SLVT takes off at the fast
corner. The routing session then applies the swaps.
The extraction must stay out of the routing session: tried inside the final
report (route-w3-5), extracting the wires before the final database was
written re-encoded them and dropped the router's patches (sign-off then
found 8 wires missing from the GDS and some 26,000 DRC markers). On
route-w3-6's database one swap took setup from -6.4 to +6.0 ps and left
hold as it was. In route-w3-7, 19 swaps took setup from -23.3 ps (flow) to +11.9 ps at
sign-off. The swaps are bounded at 400 cells, well inside the 25% of
SLVT that the Vt mix allows.

Before the fill, two more edits go into the routed database
(``flow/scripts/pre_fill.tcl``), and the nets they touch are routed again
in one detailed route. The long repeaters that feed the north-west
transmit port leaf and the core reset synchronizer's leaf become
``BUFx12f``, and the tkeep leaf's own feed ``BUFx16f``. On route-w3-14's
extracted wires, timed with sign-off's libraries one corner a session,
that took those registers from 53.6 to 36.0 ps after the mean at the slow
corner (33.0 typical, 32.5 fast) and left the mean where it was. ``BUFx24``
made them later, because its input loads the long wire ahead of it. Then
a copy of the database is extracted, and each register data pin or SRAM
input below 2 ps of hold in the flow's terms (so 15 ps at an SRAM input,
against the plan's 13) gets the smallest ``HB`` delay cell that covers the
deficit within the pin's setup slack, counting the cell's slow delay and
31 ps for its input slew, load and a margin (50 ps for an ``HB1``). In
route-w3-15 one cell, allowed only 35 ps then, took 45.4 ps and left its
input 0.5 ps short of setup, so the cost is now set from that figure and
the threshold swap runs again after the delay cells. On route-w3-14's
database that gives 58 cells (route-w3-16), 54 of them at ``u_stats``
write-data inputs; the input of route-w3-15's miss, with 44.0 ps of setup
slack, gets none and keeps +14.08 ps of SRAM hold (an estimate). Clock
gates (``ICGx1`` behind ``tct_clock_gate``, swapped to SLVT once the tree is built) serve register banks of
32 bits or more whose enable is idle most cycles. The valid flops are not
gated, because their enables are on the insert path.

Clock tree sizes
----------------

The tree is sized from the floorplan rather than left to the builder. A
register clock pin takes about 0.5 fF and a clock wire on M4 or M5 about
0.18 fF and 20 ohm per um. A leaf ``BUFx12`` serves a cluster of at most 10
registers within a 20 um diameter, about 5 fF of pins and 7 fF of wire, so
the wire's own RC stays near 5 ps and the edge at the registers is set by the
buffer. Left to choose, the builder took clusters of 10 within 50 um, and
some of its H-tree leaves stood where the topology put them, up to 75 um
from their registers. In route-w4-1 those registers saw 80 ps of clock slew
at the typical corner, against 60 ps allowed.

After the tree is built, two steps move the leaves to their registers. A
buffer that drives registers only is moved to their centroid when it stands
more than 15 um away, and registers still more than 30 um from their driver
get a ``BUFx12`` of their own, one for each group within 20 um of each other.
A single buffer for all of a leaf's far registers stood between registers on
opposite sides of it in route-w3-5 and drove one of them over 115 um of wire
(67.6 ps of clock slew at the typical corner). A group more than 60 um from
its leaf buffer would also get a repeater on its feed (below), and then
sits two stages behind the leaf's other registers. In route-w3-6 one such
port register, ``u_rx.age_high_borrowed[0]`` about 100 um from its leaf,
came 65.5 ps after the port registers' mean at the slow corner. The buffer
of such a group therefore takes the leaf buffer's own input, one stage
earlier. In trial grt-w3-2 this took that register from 69.5 to 26.9 ps
after the mean of all registers in the global-route estimate. These moves and the SRAM feeds stretch some
nets one level up. In route-w3-4 one level-3 buffer fed leaves up to 195 um
away, and its wire alone put 127 ps between that buffer and the transmit
leaves at the fast corner. So every buffer input more than 60 um from its
driver now gets a ``BUFx12`` halfway along its feed, grouped with the inputs
within 40 um of it. Next, each register on a port path must lie
within 5% of the period (47 ps) of its clock's mean arrival at every corner.
The flow aims at 25 ps, because the routed wires move a register by a few ps
against the placement estimate. A port register that is off moves to a
nearby leaf of the same clock root (the pin or its clock gate) that is closer
to the mean. A leaf whose port registers are all late takes its input from
the net up the tree whose arrival brings them nearest the mean, and one whose
port registers are all early gets a ``BUFx2`` ahead of it. This served the
frozen RTL (worst 22.7 ps in cts-w3-9) but not the RTL changed after freeze.
The transmit port registers sit at the north-west corner beside their pins,
and a late leaf there is lifted to an ancestor near the middle of the core,
which adds up to 195 um of wire. Buffering that feed again after the lift
takes back what the lift gained (cts-w3-10), so in route-w3-5 these
registers still lie 48 to 52 ps from the mean. In route-w3-17 (release run
1.1) every ``core_clk`` port register lies within 33.4 ps of the mean at the
slow corner (27.4 ps typical, 25.8 ps fast), against 47.05 ps allowed.

The latency itself is about eight buffer stages and a gate, 30 to 45 ps each
at the slow corner. With LVT buffers the latest register of route-w3-10 sat
at 408.8 ps against the 400 ps target below, and the trials that moved
leaves on an LVT tree (grt-w3-3 to grt-w3-6) only traded late registers on
one branch for late ones on another. The tree is therefore built of SLVT
``BUFx12``, and the flow swaps the clock gates to SLVT once the tree is
built. The delay buffers that balance gates, ports and ``ctl_clk`` are SLVT
as well: they are balanced at the fast corner, and in route-w3-11 an LVT
delay buffer ahead of the ``u_gen.head_clk`` gate came relatively later at
the slow corner and put a port register 47.6 ps after the mean (47.05 ps
allowed). The ASAP7 Liberty gives the SLVT
``BUFx12`` about 14% less delay at the slow corner over the loads of the
tree. Its leakage at the typical corner is 71.9 nW against 7.2 nW, some
20 uW more for about 300 tree buffers, against 7.8 mW for the cells of
route-w3-10. In trial grt-w3-8 this alone took the latest register at
global route from 455.0 to 401.0 ps.

Three steps then take out what the SLVT tree of grt-w3-8 still showed:

- Once the port balance is in, the repeater step runs again, and the
  registers are balanced once more. A lifted leaf then hangs on a repeater
  of its own halfway along its feed, and the branch buffer above it drives
  short wires only. In grt-w3-8 the branch buffer ``clkbuf_3_4_0`` had 12
  loads up to 190 um away, and the 74 transmit port registers below its
  lifted leaves came 30 ps after the rest at the fast corner.
- SRAM clocks are fed again after the port balance, since the balance puts
  delay buffers and lifted leaves above some SRAM feeds (``g_template[0]``
  came 54 ps after the mean at the fast corner in grt-w3-8). Each late SRAM
  tries the nets up its own feed and the feeds of the other SRAMs within
  80 um, a net takes at most one SRAM, and no choice may make the latest
  register later: chosen one at a time without these two guards, five SRAM
  feeds went to one level-2 net and its registers came 30 ps later
  (grt-w3-9).
- Registers that hang on a net that also feeds buffers, with a mean early
  arrival more than 15 ps before their clock's mean at the fast corner, get
  a leaf buffer of their own. They were the earliest registers of the tree.

The far-register step of the start also runs again after the second
repeater step, followed by one more register balance: in route-w3-11 a port
register hung 89 um from its driver once the repeaters went in, and read
60.7 ps of clock slew at the typical corner (60 ps allowed). A group that
this step feeds from above its leaf can hang far from that net's driver, so
the feeds it stretches beyond 60 um get the same halfway repeaters. In
grt-w3-13 the 31 transmit port registers at the north-west corner hung on
177 um of unrepeated wire there, and the global router laid it 15.7 ps
slower than on the same tree in another run (52.5 ps from the mean at the
slow corner, against 47.05 ps allowed); with the repeater, trial grt-w3-14
put every port register within 36.2 ps of the mean at global route.

The first flop of each scan chain is a port register of the shift mode, and
the scan order (below) now puts a flop near the clock's mean there; with the
latest leaf first, route-w3-12 missed sign-off on chain 4's first flop.

The port offsets that these steps aim at are read on the placement
estimate, which read route-w3-12's miss (``u_gen.result_slot[2]``) at
45.9 ps where sign-off read 64.0 ps; the global-route estimate read 59.9 ps.
Each trial is therefore judged on the port registers' offsets at global
route, with the flow's own list of port registers and the chain ends.

The rules read the placement estimate, as the earlier tree steps do. They
choose where a net is connected and add buffers, and none of them chooses a
cell size on a few ps of difference, which is where grt-w3-3's rule misfired
once routed. In grt-w3-10 they gave a latest register of 395.5 ps and a skew
of 75.9 ps (slow) and 64.2 ps (fast) at global route, against 455.0, 109.1
and 83.7 ps for route-w3-10's tree on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target (per tree, register clock pins)
     - Slow corner
     - Fast corner
   * - Skew (latest minus earliest)
     - 100 ps
     - 75 ps
   * - Insertion delay (latest)
     - 400 ps
     -

The stage budget below keeps no term for skew, so the skew of a register
pair comes straight off the slack of the path between them. The paths that
fill one stage keep about four levels (100 ps) of their budget unused, which
sets the skew at the slow corner. At the fast corner a scan flop's
clock-to-output and two simple gates take about 75 ps, and a register pair
with more skew than its shortest path needs delay cells, which is why the
fast-corner skew is held to 75 ps. The insertion delay follows from the
derate line of the stage budget. The 20 ps covers 5% on 200 ps of unshared
clock path on each side, and the registers of one unit share about the first
200 ps of their clock path (the pin wire, the root buffer, the first levels
of the H-tree and their clock gate), so the latest register may sit at 400 ps.
``scripts/check_targets.tcl`` measures both targets on the final database
with its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` held at 0 by case analysis, ``core_clk`` 941 ps,
       ``ctl_clk`` 1,882 ps
   * - ``shift``
     - Both clocks 10 ns and in phase, all ports 4 ns. ``scan_en`` is a
       port like the others, timed into every SE pin and clock gate test
       enable, so shift (``scan_en`` 1) and capture (0) paths are both timed
       at 10 ns

All flops are scan flops (the flow swaps them after floorplan). Chains are
stitched by placement after global placement, 16 chains of at most 1,000
flops each. Once the clock tree is built, the flops inside each chain are put
in order of their clock leaf's arrival, latest first, so that a shift path runs
from a later or equal clock to an earlier one and needs no hold buffer; each
chain keeps its flops and its ports. The first flop of a chain is a port
register in shift mode (``scan_in``), held like every port register within 5%
of the period of its clock's mean, so it is not the latest leaf's: the flop
nearest the mean goes first (of those within 10 ps at both corners in the
placement estimate, the one nearest the scan input's driver), and the rest
follow latest first. Its one link into the latest leaf takes hold buffers.
Trial route-w3-12, which put the latest leaf first, missed sign-off on chain
4's first flop, 64.0 ps after the core_clk mean at the slow corner. The ``ctl_clk`` flops (slave, staging and snapshot words, more
than 1,024) get separate chains, so no chain mixes clocks and no lock-up latch
is needed. No chain ends on the first stage of a synchronizer. ``scan_en``
drives the test enable (SE) of all clock gates. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied low until the chains are stitched.

SRAM input hold
---------------

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) come with a single
typical view (0.7 V, 25 C), which is read at the slow and the fast corner
alike. In it every input (``addr_in``, ``we_in``, ``ce_in`` and ``wd_in``)
has a setup and a hold constraint of 50 ps, flat in both slews, and
``rd_out`` follows ``clk`` by 218 ps. The macros have no write mask. A fast
view would move these figures by an amount we do not know, so every SRAM
input must keep a hold slack of at least 13 ps at the fast corner, on top of
the 8 ps hold uncertainty of the constraints.

The margin is made of two parts. The ASAP7 flop views show how a hold
constraint moves from the typical to the fast view. From TT to FF the
clock-to-output of ``SDFHx1`` (L) shrinks by a quarter, from 48.0 to 36.1 ps
at 20 ps of clock slew and 2 fF, but the hold constraints do not shrink with
it. At the fast corner of route-w3-10 the SRAM clock pins see at most 19 ps
of slew and the SRAM inputs at most 144 ps, so we read the flop tables up to
40 ps of clock slew and 160 ps of data slew. Over the D and SI pins of
``DFFHQNx1`` to ``DFFHQNx3`` and ``SDFHx1`` to ``SDFHx4`` there, the FF view
asks for up to 8.0 ps more hold than the TT view (``SDFHx4``, L, D rising,
-25.2 ps against -17.2 ps), and up to 5.1 ps more for SL. We allow the SRAM
hold the same rise. The second part is the derate. The constraints give the
SRAM cells 10% of derate, twice that of the standard cells, because their
views are estimates. A cell delay derate does not reach a library hold time,
though, and the fast-corner reports show the SRAM hold at exactly 50.0 ps,
so we add 10% of it.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Part
     - Hold (ps)
   * - Largest rise of a flop hold constraint from TT to FF
     - 8.0
   * - 10% of the SRAM hold constraint, which the cell derate misses
     - 5.0
   * - Margin
     - 13.0

``scripts/check_targets.tcl`` measures the worst hold slack of every SRAM
input at the fast corner on the final database with its extracted
parasitics. Inputs tied to a constant (90 bits of ``wd_in`` in the table
SRAMs) have no path and are left out. In route-w3-17 (release run 1.1) the
worst is +14.08 ps at ``wd_in[127]`` of ``u_stats.g_macro[2].u_sram.u_macro``,
and eco-layout-15 reads +14.20 ps at the same input. Both figures are
estimates, since they rest on the typical SRAM views, and both layouts meet
the margin.

Note that the flow's own session after detailed routing read -4.5 ps at
``wd_in[29]`` of ``u_stats.g_macro[0]`` in route-w3-10. That session read
the extracted parasitics once for both corners, and only the slow corner
got them, so the fast corner was timed without the extracted wire
capacitance. Read once for each corner, the same parasitics give +0.1 ps,
as sign-off does, and the session now reads them so. It repairs setup only,
so the margin comes from the hold repair before it, which works on
global-route wires, and from the delay cells that the fill stage puts on
the routed wires (Clocking and modes, above).

That repair therefore gives the SRAM clock pins 21 ps of hold uncertainty,
the constraints' 8 ps and the 13 ps margin, and keeps its own 15 ps hold
margin on top for the routed wires. On release 1.0's tree it stopped on
``u_gen.g_template[0]``, whose clock came 50 to 80 ps after the mean
(grt-w3-7), so the tree stage now feeds late SRAM clocks again once the
port balance is in (Clock tree sizes). With that, route-w3-11 read +13.49 ps
at the worst SRAM input. An uncertainty set on a pin replaces the clock's
at that pin for setup too, though, and that run's repair and threshold
swap timed the SRAM inputs without the 28 ps of setup uncertainty: sign-off
found -4.9 ps of setup at a ``u_stats`` write-data input where the flow had
read +12.4 ps. The repair now sets the 28 ps of setup uncertainty on the
same pins again. The ``u_stats`` SRAMs have the narrowest windows: their
write data comes from the gated ``u_stats.g_entry`` registers, which sit
about 15 ps before the core mean at the fast corner, through a long OR
chain for setup and two gates for hold.

Hold buffers
------------

Hold repair names its buffers ``holdN``, and ``scripts/hold_count.tcl``
counts them on a final database by the endpoints that they delay: shift
links (scan inputs and ``scan_out`` ports), SRAM inputs, and functional
short paths (everything else). A buffer whose cone reaches several classes
counts once, in that order, because a scan link carries no logic and an
SRAM input needs 50 ps of hold. Note that the repair's own count
(``RSZ-0032``) starts again from zero whenever it takes a buffer back, so
the logs understate it.

.. list-table::
   :header-rows: 1

   * - class (route-w3-10)
     - after the tree
     - after global routing
     - main cause
   * - shift links
     - 467
     - 799
     - links between banks behind different clock gates, whose clock paths
       part at the gate and share little pessimism credit
   * - SRAM inputs
     - 2,826
     - 3,173
     - the 50 ps hold of the SRAM views, and template SRAM clocks 30 to
       80 ps after the ``u_ctl`` registers that write them
   * - functional short paths
     - 928
     - 1,375
     - paths between gated banks, and 324 on MAC input ports
   * - total
     - 4,221
     - 5,347
     - 8.1% of the placed cells

The four template SRAMs take 1,627 of the SRAM buffers. The clock of
``u_gen.g_template[0]`` hung below a port leaf's delay buffer and came 77 ps
late, and its inputs alone took 527. Of the 769 scan links with a buffer,
579 join banks behind different gates, while 87 of the 9,441 links inside
one leaf needed one. About 150 buffers on links inside one tree come from
the 15 ps margin of the repair after global routing alone, and a read of
the routed wires (one HB4 cell gives 35 to 45 ps where most paths lack 5 to
15 ps) puts some 1,200 buffers of the total above what the paths need.

A new tree should need fewer than 5,347 for these reasons, class by class:
shift links about 650 (the same-tree surplus gone, the crossings between
gated banks kept, since the chains stay as stitched), SRAM inputs about
2,700 (``u_gen.g_template[0]`` fed at the mean like the other templates, at
about 300 buffers each), functional paths about 1,400. That is about 4,750
in all. Trials grt-w3-4 and grt-w3-5 did not get there (6,876 and 5,777),
because the gates that lost their delay buffers to the latency limit made
their banks early at the fast corner. The SLVT tree of route-w3-11 holds
5,081 (740 shift, 2,928 SRAM, 1,413 functional): its skew is a quarter
lower, and the template SRAM clocks lie within 11 ps of the mean at the
fast corner in the global-route estimate (grt-w3-10), but the SRAM margin
of 21 ps in the repair after global routing costs buffers of its own, so
the SRAM class did not fall to 2,700. The tree of route-w3-17 (release run
1.1) holds 6,101 (697 shift, 2,968 SRAM, 2,436 functional), besides the
fill stage's 58 delay cells, which ``hold_count`` does not count.

Floorplan
=========

The outline is a rectangle of 1.3:1 with the west edge long, sized for 52%
utilization (the synthesized netlist with scan flops plus the macros, over
the core area) and fixed at RTL freeze. The macros take
7 x 702.2 um2 (256x64, 16.72 by 42 um) plus 7 x 1,404.5 um2 (256x128,
16.72 by 84 um), 14,747 um2 at three ways. The three-way netlist takes
8,676 um2 of cells with every flop counted as its scan twin, so the core
area is (8,676 + 14,747) / 0.52, about 45,040 um2. At 1.3:1 that gives a
width of sqrt(45,040 / 1.3), about 186.1 um, and a height of 241.9 um once
the outline script has snapped both to the site and track grids.

The floorplan follows the data flow. Because macro pins are all on one side
edge, macros stand in facing columns with the logic that uses their pins in the
channel between.

::

     north:  clocks, resets (x 89-97)   tod_time (x 100-119)   s_axil_* (x 129-184)
   y 242 +------+--------------------------------+-------------------------+
         |      | T> ch <T      T> ch <T         |  ctl: AXI4-Lite slave,  |
         |      |   template register            |  staging, snapshot      |
         |  tx  | X> ch                          +------+-----------+------+ y 184
         | port |                                | E>   |           |   <E |
         | flops|  generator, builder,           | E>   |  table    |   <E |
         |      |  output buffer                 | E>   |  channel  |   <E |
         |  rx  |  receive parse, checksums,     +------+-----------+------+ y 58
         | port |  digest                                                  |
         | flops|  S S S   statistics                                      |
   y 0   +------+----------------------------------------------------------+
         x 0    x 26                             x 127                 x 186
     south:  scan_* (x 100-184)

     T template 256x128   X transmit state 256x64   E way 256x64
     S receive state 256x128   > and < point at the pin edge of a macro

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Placement
   * - Port strip
     - A 26 um strip along the west edge holds the port flops of both MAC
       streams, transmit in the upper half and receive in the lower half.
   * - Table
     - Two columns of three way macros against the east edge (about x 127
       to 186, y 58 to 184), facing each other across a 26 um channel, with
       the two macros of a way in one row. The macros of a column stand
       0.48 um (10 M4 tracks) apart, so that a wire on a pin at a macro's
       lower or upper edge keeps the wide-metal spacing to the next macro's
       obstruction. The channel holds the valid
       flops, hash registers, compare and insert logic. All ``WAYS*128``
       bits of way data stay inside it, and only the lookup key, digest and
       hashes and the 128-bit entry cross over the macros on M5 to M7.
   * - Templates
     - Two facing pairs along the north edge (about x 28 to 122, y 158 to
       242), with the 512-bit template register in their channels. The
       transmit-state macro sits under the west pair, facing the same
       channel.
   * - Receive state
     - Three macros along the south edge (about x 28 to 94), facing the
       statistics logic.
   * - Control
     - North-east corner above the table, next to the ``s_axil_*`` pins.

Macros keep a 2 um halo, lie on the placement grid, and are oriented R0 or
MY only. The floorplan scripts derive the table columns from ``WAYS``. At
six ways a column holds six way macros, 254.4 um plus halos, which does not
fit a 242 um core. The larger netlist at six ways gives a core of about 200
by 260 um at 52%, which does fit. The script checks the fit and stops with
an error when the macros do not fit, before the outline is frozen.

The planned size is about 50,000 cells. ``WAYS`` is 3 because that value
comes nearest. Each way costs about 1,800 cells (256 valid flops, their
selects and the compare), and the flow's synthesis gave 58,208 cells at
three ways and 60,035 at four (synth-w3-1, synth-w4-1). The specification's cell limit is 100,000.

Pins are placed by edge and in bit order: 583 on the west edge (MAC
streams), 150 on the north edge (clocks, resets, ``tod_time``, AXI4-Lite) and
33 on the south edge (scan).

Layers and power grid
---------------------

Signals and clocks use M2 to M7. One M7 track in three across the whole block
carries a routing blockage and stays free of block metal, power vias
included, for chip routes between ports. The grid has M1 and M2 follow-pin
rails, M5 and M6 straps that also reach the macros' M4 supply pins, and M8
and M9 straps on the bump grid. M6 reaches M8 through via stacks placed on
the M7 tracks that are not reserved. The block's power pins are on M9.

Budgets
=======

Stage budget
------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - -28
   * - Scan flop clock-to-output
     - -85
   * - Setup
     - -25
   * - Derate on the unshared clock path
     - -20
   * - Left for logic and wire before OCV
     - 783
   * - After 5% OCV (783 / 1.05)
     - about 750

About 750 ps a stage holds roughly 20 to 25 levels of simple cells. A 64-bit
adder, a 32-bit compare, a 256:1 mux with a few gates, or the 416-bit CRC-32
tree fits in one stage. A 256-bit one's-complement sum does not, so it is
split over two. The known long paths are budgeted as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path
     - Budget
   * - Insert free flags (``WAYS`` 256:1 muxes of the valid flops with the
       forwarded clear)
     - one stage
   * - Insert serve (way pick, 256-way set decode into the valid flops)
     - one stage
   * - Macro read to registered compare flags (240 ps clock-to-output,
       20 um of wire, equality of 20 bits or less)
     - under 460 ps (estimate)
   * - Receive checksums (carry-save rows, 17 words to four rows, then the
       four with the two running rows to two)
     - two stages
   * - UDP checksum of the generator (group sums, group total, fold)
     - three stages

Port budgets
------------

Each port budget counts from the mean clock arrival at the registers. From
the clock period we take the outside delay, the 28 ps setup uncertainty and
the 30 ps window in which the port registers' clock arrivals must lie, and
then divide by 1.05 for OCV. What is left covers the port flop and the wire
to the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period (ps)
     - Outside (ps)
     - Left (ps)
   * - ``tx_axis_*``, ``rx_axis_*``
     - 941
     - 376
     - (941 - 376 - 28 - 30) / 1.05 ≈ 480
   * - ``tod_time``
     - 941
     - 518
     - (941 - 518 - 28 - 30) / 1.05 ≈ 350
   * - ``s_axil_*``
     - 1,882
     - 850
     - (1,882 - 850 - 28 - 30) / 1.05 ≈ 930

In ``func`` the scan ports, held static by case analysis, take 470 ps, and
the asynchronous reset inputs are bounded by a 941 ps maximum delay to their
synchronizers. In ``shift`` all ports take 4 ns.

The flow itself runs one constraint set with ``scan_en`` left free, so that
placement, repair and hold fixing also see the shift paths. There
``scan_en`` would otherwise have to reach every scan flop and clock gate
within one ``core_clk`` cycle, which no test needs. We give its fan-out six
``core_clk`` (three ``ctl_clk``) cycles for setup, with hold kept at the
launch edge. Sign-off never sees this exception, because its ``func`` mode
holds ``scan_en`` at 0, and its ``shift`` mode times the paths from the
``scan_en`` pin, with 4 ns of input delay, to every SE pin and clock gate test
enable at 10 ns.

SRAM views
----------

The macros' Liberty is typical only. Clock-to-output is 218 ps, or 240 ps
with the 10% derate that a typical-only view takes, and address and data
setup is 50 ps, or 55 ps derated. The figures in this plan that rest on
these views (the macro read path above, the macro power and the IR figures
below) are estimates. The macro inputs need about 50 ps of hold at all
corners, and room is left for a few hold buffers on each input.

Capacity, aging and throughput
==============================

Throughput
----------

Inserts and lookups each run once per three cycles:
1 / (3 x 0.941 ns) = 354 M/s. Line rate at 200 Gb/s for 64-byte frames
(84 byte times with preamble and gap) is 297.6 Mframes/s, and the table keeps
up with margin. Note that a 64-byte frame on ``tx_axis`` grows to 68 bytes
at the MAC, which lowers the real peak for the shortest frame to
284 Mframes/s. The figure of 297.6 M/s is therefore conservative. The
sustained workload run (``test=workload``) prints the mean cycles between
inserts and between lookups, which must both stay at or below 3.0.

Table capacity
--------------

By Little's law an entry lives for the loop latency ``L`` (MAC, translator
and back), so at rate ``R`` the table holds ``R x L`` entries. With ``WAYS``
choices per key and hashes that behave as random ones, a frame is refused
with a probability of about ``occupancy^WAYS``, where occupancy is
``R x L / (WAYS x 256)``.

At the block's full rate of one frame every three cycles (354 M/s, the rate
the testbench runs), the 768 slots of three ways are all in use at a loop of
768 x 3 = 2,304 cycles (2.2 us). At 297.6 Mframes/s they fill at a 2.6 us
loop. Refusals reach about 1% at an occupancy of 0.01^(1/3) = 0.215, which
is a loop of 3 x 768 x 0.215 = 496 cycles (0.47 us) at full rate and about
0.56 us at 297.6 Mframes/s.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - Slots
     - Loop that fills the table at 297.6 M/s (us)
     - Loop for 1% refusals at 354 M/s (cycles)
     - Loop for 1% refusals at 297.6 M/s (us)
   * - 3
     - 768
     - 2.6
     - 496
     - 0.56
   * - 4
     - 1,024
     - 3.4
     - 971
     - 1.09
   * - 5
     - 1,280
     - 4.3
     - 1,528
     - 1.71
   * - 6
     - 1,536
     - 5.2
     - 2,138
     - 2.40

The specification's supported loop latency is 496 cycles (0.47 us) at full
rate, and the specification's refusal share at that latency is 2% of
inserts, for sequence numbers that start at random or all at one value.
Start values chosen so that keys collide can raise it. The share leaves room over the 1% estimate for sampling and for the
cycles that an entry spends in the block's own pipeline beyond the
translator delay. The pressure run (``test=pressure``) holds the translator
delay at 496 cycles at full rate and measured 0.45% refused with the streams'
sequence numbers starting far apart. Longer loops work at lower rates, since
the occupancy scales with the frame rate. Refused frames are counted in
``REFUSED`` and leave a gap in the stream's sequence numbers that the
receiver does not count as loss.

Aging timeout
-------------

An entry must not be aged while its frame can still come back. An entry is
written before its frame leaves the output buffer, so its age includes the
frame's wait there. Age is therefore counted by a 40-bit age counter that
stands still while the transmit port is stalled (``tx_axis_tvalid`` = 1 and
``tx_axis_tready`` = 0). However long the MAC holds the stream back, buffered
frames do not age.

The stall reaches the counter through a flop, so every pause of the counter
comes one cycle after the stalled cycle that causes it. We moved it there
because ``tx_axis_tready`` into the counter's carry missed setup by 26.4 ps
at the slow corner (run record "route-w4-1: the frozen RTL to GDS, and a
rehearsal sign-off run", section "Setup paths after the tree"). The count
over any interval is off by at most one cycle, which is far inside the
margins below. Without a stall,
the worst wait is a full buffer of the longest frames, five slots of 288
beats, or 1,440 cycles (1.36 us). The supported loop is 496 cycles, and at
full rate three ways cannot hold a loop longer than 2,304 cycles, so the
default timeout is set above both sums. ``AGING_TIMEOUT`` resets to 4,096
age-counter cycles (3.85 us without stalls) with ``TIME_SHIFT`` at 0, more
than twice the worst wait plus the supported loop.

A stall also stops aging for entries whose frames are already in the loop,
so a frame lost during a long stall is counted lost later by the length of
the stall.

A check needs a table cycle that no lookup or insert uses and comes at most
once in three cycles, so a sweep of the 256 indices takes at least
256 x 3 x 0.941 ns, about 0.72 us (768 cycles). A check that expires entries holds the
next one back by one more cycle. Under heavy loss at full rate the checks
therefore fall to one in six cycles and a sweep takes up to about 1.45 us,
longer still while the lost queue is full. An entry whose frame is lost is
counted between 4,096 and about 4,870 age-counter cycles after its insert
(3.85 to 4.6 us without stalls), or up to about 5,640 cycles under heavy
loss. The 24-bit insert time wraps after 2^24 cycles (15.8 ms), far beyond
one sweep. A lost frame's entry holds its slot until it
is aged, so heavy loss at full rate raises the refusals. For longer loops at
lower rates, software raises ``AGING_TIMEOUT`` or ``TIME_SHIFT``.

Power and IR drop
=================

At three ways the 256x64 macros draw 6 x 4 mW (table) plus 1 x 4 mW
(transmit state), and the 256x128 macros 7 x 6 mW, 70 mW of macros in all.
The cells draw about 40 mW. Both figures are estimates. That is about
110 mW, or 2.4 W/mm2 over the 0.045 mm2 core, and about 175 mA at 0.63 V.
The specification's static drop limit is 3% of the supply on each of VDD
and VSS, about 19 mV.

Feed points model the chip's bumps, not whole straps. Each bump is a 16 um
pad, the bumps of each rail are 50 um apart, and VDD and VSS are staggered.
ASAP7 grids of this kind have shown about 2.7% of drop at 1.6 W/mm2 with one
source point per bump, which scales to about 4.1% here, over the limit. With
each pad given as several source points on the M9 straps under its
footprint, the same grid showed 1.3%, which scales to about 2.0% (estimate).
The M8 and M9 straps are laid on the bump grid, and the grid is sized from
the first measured power figure.

RTL freeze
==========

The RTL is frozen at commit ``211b897``. Its synthesis in run route-w3-2
gives 54,074 cells with the 14 macros (50,471 without the 3,603 buffers and
ties), 10,157 flops, 7,793 um2 of cells (8,536 um2 once the flops are scan
flops) and 14,747 um2 of macros. At 52% utilization and 1.3:1 with the west
edge long, the outline script then sizes the core at 185.598 by 241.920 um
(44,900 um2, 51.9%) and the die at 189.918 by 246.240 um, with a margin of
2.16 um all round. The outline stays fixed from here on. A later RTL change
needs a reason from a report, a review or a failing test, stated in its
commit.

DF and Identification ECO
=========================

After sign-off an ECO gives every stream a policy for the DF bit and the
Identification field of the frames that come back as IPv4. RFC 7915 (IP/ICMP
Translation Algorithm), section 5.1, has the translator take the
Identification from its own generator, so a conforming translator returns
values that the builder cannot predict, while the frozen design expects
zero. A translator may also set DF on every packet, although section 5 of
the same RFC asks for DF clear up to 1,260 bytes. The policy lets a stream
accept either behaviour and still check every other field through the
digest.

The patch is applied to a copy of the frozen RTL. The builder, the table
entry, the macros, the outline, the pins and the power grid stay as they
are, and fewer than 2% of the instances may be added or changed. The frozen
design already carries the policy bits into every table entry and keeps DF
and Identification at fixed record positions (bits 331 and 347:332). It
leaves free placement sites in the table channel for the patch.

Policy bits
-----------

The policy is template bits 1:0, which the frozen interface calls spare.
Software writes them with ``TEMPLATE_WRITE`` as bits 1:0 of ``STAGE15``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Template bit
     - Name
     - 0
     - 1
   * - 1
     - ``dont_fragment_may_set``
     - DF must equal the expected value (set above 1,260 bytes, else clear)
     - DF may also be set where it is expected clear
   * - 0
     - ``any_identification``
     - Identification must be 0
     - Any Identification is accepted

The four codes fit the translators we expect to meet.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Use
   * - 0
     - The frozen rule. For translators that leave the Identification zero.
   * - 1
     - A translator that follows RFC 7915 in full. DF follows the 1,260-byte
       rule and the Identification comes from the translator's generator.
   * - 2
     - A translator that sets DF on every packet and leaves the
       Identification zero.
   * - 3
     - A translator that sets DF on every packet and also generates
       Identifications.

A DF bit that may be ignored outright is not offered. Its only addition to
code 2 would be to accept a clear DF above 1,260 bytes, which lets IPv4
routers fragment a packet that the IPv6 sender sized for its path MTU, and
that is the defect a tester most needs to see. The Identification needs no
finer rule than "any", because in a datagram with DF set it has no meaning
(RFC 6864, Updated Specification of the IPv4 ID Field, section 4.1), and in
one with DF clear it only has to differ between datagrams, which a single
frame cannot show.

The policy has no reset value. Templates live in SRAM, are random at
power-up and survive a core reset, and software writes every template
before it enables the stream. The policy matters only for IPv6 templates,
because their frames return as IPv4. For IPv4 templates software writes 0.
The frozen block carries the bits but judges every frame by code 0, so a
template with bits 1:0 at 0 gives the same results with and without the
ECO.

Path of the policy
------------------

The transmit side is not changed. The bits go the way of the rest of the
template and are written into the entry.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Cycle
     - Unit
     - Policy bits
   * - G0
     - ``tct_gen``
     - Read from template macro 3 with the rest of the template
   * - G1
     - ``tct_gen``
     - Registered in ``frame_template[1:0]``
   * - G2
     - ``tct_expect``
     - Registered in ``spare_held`` beside the compare record
   * - G3
     - ``tct_expect``
     - Registered as ``insert_entry[1:0]``
   * - G4
     - ``tct_table``
     - Held in ``insert_data[1:0]`` with the waiting insert
   * - insert
     - ``tct_table``
     - Written with the entry into bits 1:0 of the way's low macro
       (``2w+1``)
   * - lookup, cycle 4
     - ``tct_table``
     - Arrive in ``read_entry[1:0]`` of every way

In the frozen design the bits end in ``read_entry[1:0]``, which nothing reads.
The routed netlist of route-w4-1 still holds every register of this path,
and the macro outputs are connected but have no load. The builder is not
changed either. Its record holds the expected DF and an Identification of
0, which is what the correction below needs.

The ECO adds two things. The receive checker keeps the received
Identification and DF of an IPv4 frame and sends two values to the table
with the lookup: the received DF bit (``lookup_dont_fragment``) and the
received digest with the Identification taken out
(``lookup_digest_any_identification``). The table then compares each way's
entry digest with four candidates and lets that way's own policy bits pick
the flags that count.

Digest correction
-----------------

The digest covers the whole 416-bit compare record, which for an IPv4 frame
is taken from frame bytes 14 to 41 without the IHL, the header checksum,
the reserved flag and the UDP checksum. The Identification is frame bytes
18 and 19 (record bits 347:332) and DF is bit 6 of byte 20 (record bit 331).
All three bytes are in beat 0.

CRC-32 without a final XOR is linear. For two records ``a`` and ``b`` of the
same width, ``crc(init, a XOR b) = crc(init, a) XOR crc(0, b)``. Take ``r``,
the received record, and ``r0``, the same record with the Identification
``id`` replaced by 0. They differ by ``id`` placed at bit 332, so

``digest(r0) = digest(r) XOR T(id)``, with ``T(id)`` the XOR of ``K[k]`` over
the set bits ``k`` of ``id``,

where ``K[k]`` is the CRC from zero of a record with only bit ``332 + k``
set. In the same way, flipping DF changes any digest by ``K_DF``, the CRC
from zero of a record with only bit 331 set. The terms are fixed, so the
RTL derives them at elaboration as ``tct_crc32`` derives its masks.

.. list-table::
   :header-rows: 1

   * - Term
     - Record bit
     - Value
   * - ``K_DF``
     - 331
     - 0x76966CC8
   * - ``K[0]``
     - 332
     - 0xED2CD990
   * - ``K[1]``
     - 333
     - 0xDE98AE97
   * - ``K[2]``
     - 334
     - 0xB9F04099
   * - ``K[3]``
     - 335
     - 0x77219C85
   * - ``K[4]``
     - 336
     - 0xEE43390A
   * - ``K[5]``
     - 337
     - 0xD8476FA3
   * - ``K[6]``
     - 338
     - 0xB44FC2F1
   * - ``K[7]``
     - 339
     - 0x6C5E9855
   * - ``K[8]``
     - 340
     - 0xD8BD30AA
   * - ``K[9]``
     - 341
     - 0xB5BB7CE3
   * - ``K[10]``
     - 342
     - 0x6FB7E471
   * - ``K[11]``
     - 343
     - 0xDF6FC8E2
   * - ``K[12]``
     - 344
     - 0xBA1E8C73
   * - ``K[13]``
     - 345
     - 0x70FC0551
   * - ``K[14]``
     - 346
     - 0xE1F80AA2
   * - ``K[15]``
     - 347
     - 0xC73108F3

With ``D`` the received digest, ``E`` the entry digest, ``f`` the received
DF and ``D'`` equal to ``D XOR T(id)`` when ``any_identification`` is set and
to ``D`` otherwise, a frame matches when

``D' = E``, or ``dont_fragment_may_set`` and ``f`` are both 1 and
``D' XOR K_DF = E``.

``D'`` is the digest of the received record with the Identification set to
the expected 0. The second term is the digest of the received record with DF
cleared, so it accepts a set DF exactly where the builder expected a clear
one. A received DF of 0 never uses the second term, so a clear DF above
1,260 bytes fails under every code. Any other wrong field still changes the
digest. Codes 2 and 3 try two candidates, which doubles the small chance
that a bad frame matches.

For an IPv6 frame (an IPv4 template) the receive checker takes the
Identification and DF as 0, so ``T`` is 0, the second term never applies and
the policy has no effect.

The builder could instead zero both fields in its record, so that one
corrected candidate would do. We do not, because DF could then only be
ignored, and a clear DF above 1,260 bytes would pass. The builder's record
also needs no change for the Identification, since it already expects 0.

Worked example
--------------

The figures below were produced by ``scripts/eco_digest.py``. The same entry
digest and ``K_DF`` also come out of ``tct_crc32`` in a Verilator run.

An IPv6 template of 100 bytes carries 192.0.2.1 to 198.51.100.7 in its
addresses, UDP ports 50000 to 5000, a traffic class of 0 and a hop limit of
64. It is expected back as a 66-byte IPv4 packet with TTL 63, DF clear and
Identification 0, which gives this record and entry digest.

::

    record  0x0400000000042113F00000000000000000000000000000001800004020000000000000000000000018C66C80F86A02710005C000
    E       0x7D2CFD55

For an Identification of 0x5A3C, ``T`` is the XOR of ``K[14]``, ``K[12]``,
``K[11]``, ``K[9]``, ``K[5]``, ``K[4]``, ``K[3]`` and ``K[2]``, which is
0xC9E7B865.

.. list-table::
   :header-rows: 1

   * - Frame returned
     - ``D``
     - ``D XOR E``
     - Code 0
     - Code 1
     - Code 2
     - Code 3
   * - As expected
     - 0x7D2CFD55
     - 0x00000000
     - match
     - match
     - match
     - match
   * - DF set
     - 0x0BBA919D
     - 0x76966CC8
     - mismatch
     - mismatch
     - match
     - match
   * - Identification 0x5A3C
     - 0xB4CB4530
     - 0xC9E7B865
     - mismatch
     - match
     - mismatch
     - match
   * - DF set, Identification 0x5A3C
     - 0xC25D29F8
     - 0xBF71D4AD
     - mismatch
     - mismatch
     - mismatch
     - match
   * - DF set, Identification 0x5A3C, TTL 62
     - 0x48FE25A9
     - 0x35D2D8FC
     - mismatch
     - mismatch
     - mismatch
     - mismatch

In the fourth row ``D XOR E`` is ``T XOR K_DF``
(0xC9E7B865 XOR 0x76966CC8). In the last row it is not, because the TTL
differs as well. An IPv6 frame of 1,295 bytes from the same addresses is
expected back as 1,261 bytes with DF set. If it returns with DF clear, it
differs from its entry by ``K_DF`` too, but fails under every code because
its DF is 0.

Receive side
------------

We register the Identification and DF of beat 0 together with
``digest_head``. The Identification is taken as 0 for an IPv6 frame. DF
needs no such gate, because byte 20 of an IPv6 frame is its next header,
which is 17 in every frame that is looked up, and bit 6 of 17 is clear.
Both move on with ``digest`` when beat 1 is decoded, because the next
frame's beat 0 can overwrite the first registers in cycle 2. With ``lookup_valid`` in cycle 3 the checker registers
``lookup_dont_fragment`` and ``lookup_digest_any_identification``, which is
``digest XOR T(id)``, beside ``lookup_digest``. An output bit of ``T`` takes
at most 12 Identification bits, and with the digest bit its 13 inputs fit in
four levels of two-input XOR. We send this corrected digest to the table
rather than the 17 received bits, so that ``T`` is formed in cycle 3, which
has ample slack, and not in front of the compare in cycle 4. It costs 16
more wires and registers.

The table forms the four candidates at the start of cycle 4 from the
registered values. ``lookup_digest`` and ``lookup_digest_any_identification``
are compared as they are and with ``K_DF`` applied, which only inverts 16
of the 32 bits of each. Each candidate is compared in the two 16-bit slices
of the frozen compare. With ``equal0`` to ``equal3`` the registered flags of
the four candidates and ``p`` the way's registered policy bits, the decision
cycle forms

``digest_equal = (p[0] ? equal2 : equal0) | p[1] & f & (p[0] ? equal3 : equal1)``

in place of the frozen ``&decide_digest_equal``. The policy bits cannot pick
a candidate before the compare, because they arrive with the late macro
data. The received DF ``f`` is registered once for the whole table
(``decide_dont_fragment``) beside the flags at the end of cycle 4, so the
decision never depends on the register in the receive checker, which the
next lookup reloads.

Timing in the lookup window
---------------------------

The window runs from the tag beat (cycle 0) to the result in cycle 6, and
the ECO keeps every step in its cycle. The slacks below come from OpenSTA on
the routed database of route-w4-1 with extracted parasitics at the slow
corner in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 30 20

   * - Cycle
     - Frozen work
     - ECO adds
     - Worst slack now (ps)
   * - 0
     - Beat 0 of an IPv4 frame decoded, ``digest_head`` registered
     - Identification and DF of beat 0 registered
     - \-
   * - 1
     - Beat 1 decoded, ``digest`` registered, tag check
     - Identification and DF moved on with ``digest``
     - \-
   * - 2
     - Hashes registered
     - None
     - \-
   * - 3
     - ``lookup_valid``, all ways read, ``lookup_digest`` registered
     - ``T`` and its XOR into the digest, two registers
     - +724.6 (``lookup_digest``)
   * - 4
     - Macro data arrive, key and digest slices compared, flags registered
     - Six more digest flags and the two policy bits registered a way,
       ``f`` registered once
     - +462.2 (``decide_digest_equal``)
   * - 5
     - Hit (the lowest way whose key and digest match, else the lowest
       with the key), clear, result registered
     - Two selects, an AND and an OR a way before the pick, which drives
       the valid clears and ``result_match``
     - +421.1 (``result_match``)
   * - 6
     - Result out
     - None
     - \-

The worst digest flag today is a macro read (240 ps after a clock at
374 ps) through one XOR2 and two AND4 to the flag, 388 ps in all. The RTL
applies ``K_DF`` to the registered receive digests, not to the macro data,
so each candidate is a plain compare and the flag path keeps its depth.
The load of each digest bit of the macro output grows from one compare to
four. If synthesis shares the XOR outputs to save area, 16 inverters come
behind the macro data on half the bits. The decision adds two 2:1 selects,
an AND and an OR a way in front of the way pick, so they lie on the path to
the valid clears as well as on the one to ``result_match``, whose slack the
table gives. The rest of the added logic starts from
registers that settle early in cycles 3 and 4. All three margins are over
400 ps, so the ECO is not expected to change the worst paths of the block,
which lie in the statistics unit, the transmit port and the command
snapshot.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Item
     - Unit
     - Cells (estimate)
   * - Identification and DF, two stages of 17 flops, and the family gate
     - ``tct_rx``
     - 51
   * - ``T`` and its XOR into the digest (267 XOR2 before sharing)
     - ``tct_rx``
     - 267
   * - ``lookup_digest_any_identification`` and ``lookup_dont_fragment``
     - ``tct_rx``
     - 33
   * - Three more 32-bit candidate compares a way, three ways (282 when
       synthesis shares the XOR outputs)
     - ``tct_table``
     - 378
   * - Six flags and two policy flops a way, ``f`` once, and the policy
       select
     - ``tct_table``
     - 34
   * - Hold buffers and repair of the new flops
     - both
     - about 100
   * - Total added
     -
     - about 860

Route-w4-1 is built at ``WAYS`` = 3, which gives its 14 macros (four
template macros, one transmit-state macro, three statistics macros and six
table macros), so the table rows count three ways.

The limit counts every instance that the ECO adds or changes. We count an
instance as changed when it is removed, resized, reconnected or moved
between the frozen and the ECO database. Besides the 860 added cells we
expect the frozen gates that read the registered digest flags, which take
the new ``digest_equal`` through one inverter a flag (6 inverters and 8
pins on route-w3-14's database, see the ECO layout method), one scan
neighbour for each of the 92 new flops, and repair of the macro-output
drivers whose load grows, about 1,000 instances in all. That is about 1.4%
of the 73,617 placed cells of route-w4-1, against a limit of 2% (1,472).
The ECO run must give this count from a comparison of the two netlists and
DEF files. The 92 new flops are scan flops and join the chains of their
region. The 33 new wires from the receive logic to the table channel take
the route of ``lookup_digest`` over the macros.

Frames in flight
----------------

Each entry holds the policy of the template that its frame was built from,
and ``TEMPLATE_WRITE`` gives each frame the old template or the new one
whole. A frame in flight when the policy changes is therefore judged by the
policy it was sent with, and every later frame by the new one. Unlike a
change of ``SIGNATURE``, a policy change needs no drained loop and
misjudges no frame.

Patch and checks
----------------

The ECO's changes to the RTL, the reference model and the testbench are kept
as one unified diff against the frozen files, ``eco/tct_eco.patch``, so
that the frozen sources still rebuild the frozen database exactly.
``make eco-src`` copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to
``ECO_SRC`` (``build/eco/src`` by default), applies the patch with
``patch -p1`` and stops on any reject. It then writes the copy's
``design.json``, whose sources, model and bench files point into the copy.
``make eco-function`` runs the lock, design, bench, mutant and coverage
checks on the copy through ``signoff/tct_eco.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``rtl/tct_rx.sv``
     - Identification and DF of beat 0 in two stages, ``T`` from a
       ``tct_crc32`` started at zero, ``lookup_digest_any_identification``
       and ``lookup_dont_fragment`` registered with the lookup
   * - ``rtl/tct_table.sv``
     - ``K_DF`` from a ``tct_crc32`` started at zero, four candidates
       compared in slices, policy bits and ``f`` registered, the policy
       select
   * - ``rtl/tct.sv``
     - The two new connections from the receive checker to the table
   * - ``model/tct_model_pkg.sv``
     - ``policy_match``, and the received record kept in the receive
       result for the table model
   * - ``tb/``
     - Translator habits per stream, a hold of the receive port, the
       policy's share of the faults run

The model applies the policy to the received record itself. It sets the
Identification to 0 under bit 0, clears a set DF under bit 1 and computes
the CRC again, so it shares neither the ``K`` terms nor the candidate logic
with the RTL. Before the policy streams start, the model's digests and
verdicts are checked against the worked example above.

The testbench's random templates still carry random policy bits, and the
model follows them. The faults run counts the DF and Identification faults
of its streams 42 and 43 as mismatches only where their codes forbid them.
The same run then sends about 20 frames on each of the streams below, every
template written with its code.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Streams
     - Template and return
     - Translator
     - Good under
   * - 50 to 61
     - IPv6, 78 bytes, returned as 60-byte IPv4 frames of two beats (DF
       expected clear), code (stream - 50) / 3
     - Sets DF, generates Identifications, or both, in turn
     - The codes that allow what the translator does
   * - 62 to 65
     - IPv4, 90 bytes, returned as IPv6, codes 0 to 3
     - Both habits, which an IPv6 frame cannot show
     - Every code
   * - 66 to 69
     - IPv6, 1,295 bytes, returned as 1,261 bytes (DF expected set),
       codes 0 to 3
     - Generates Identifications, clears DF on frame 3
     - Codes 1 and 3, frame 3 under no code
   * - 70 to 73
     - IPv6, 1,294 bytes, returned as 1,260 bytes (DF expected clear),
       codes 0 to 3
     - Sets DF
     - Codes 2 and 3
   * - 80
     - IPv6, 100 bytes, code 0 and then code 2 with another source port,
       written while 150-cycle loop frames are in flight
     - Sets DF
     - Frames sent after the change

A generated Identification walks through 0, the sixteen single-bit values,
0xFFFF and two scrambled values every 20 frames of a stream, so every
``K[k]`` is met alone in a frame that must count as good (the bench fails
otherwise), and 0 is accepted under every code. The short streams also
carry a wrong hop limit, address and port on frames 2, 5 and 8, the
1,261-byte ones a wrong traffic class on frame 6, and the IPv4 ones a wrong hop limit on frame 4, which are
mismatches under every code. For a third of the frames the receive port is
held, so the 60-byte returns then arrive back to back and each frame's
beat 0 follows the last beat of the frame before, with DF and the
Identification changing from one frame to the next. In the round-robin
order an IPv6 return follows each frame of stream 61, which is accepted
only through its own DF. The port holds back only tag beats, and beat 1 of an
IPv6 frame holds no tag, so it reaches the second stage a cycle sooner than
beat 1 of an IPv4 frame.

The bench gives every frame its own verdict from this table, apart from the
model, and checks the model's good and mismatch counts against it. The
statistics that the block reports must then equal the model's, as in every
other run. Stream 80 must show mismatches up to the change and good frames
after it, with some frames of code 0 returned after the command finished.

Measured figures
================

These figures come from runs. Each row names the run that produced it, and a
row without a result names the run still to be made.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Figure
     - Planned
     - Measured
     - Run
   * - Standard cells at the first full synthesis (``WAYS`` = 4)
     - about 50,000
     - 62,993
     - synth-w4-1
   * - Standard cells in the flow's synthesis, three and four ways
     - about 50,000
     - 58,208 and 60,035
     - synth-w3-1, synth-w4-1
   * - ``WAYS``
     - nearest 50,000 cells
     - 3
     - synth-w4-1
   * - Flops at three ways
     - \-
     - 9,607
     - synth-w3-1
   * - Cell area (um2), without and with scan flops
     - about 7,500 with scan flops
     - 7,676 and 8,676
     - synth-w3-1, place-w3-1 (outline script)
   * - Core size (um) and utilization at floorplan
     - 187 x 243, 52%
     - 186.1 x 241.9, 52.0%
     - place-w3-1 (outline script)
   * - Scan chain lengths
     - at most 1,000 a chain
     - 14 chains of 751 or 752 ``core_clk`` flops, 2 of 540 ``ctl_clk`` flops
     - ``make ci`` placement of the committed RTL (scan stitch and layout check)
   * - Worst setup slack, ``func``, slow corner, placed (ps)
     - no worse than -47
     - -36.6 (TNS -0.72 ns); ``shift`` setup +5,150
     - place-w3-2
   * - Worst setup and hold slack, routed, all modes and corners (ps)
     - at least 0
     - setup +4.6 (slow, ``func``, at an SRAM write-data input, an
       estimate), hold +0.6 (fast)
     - route-w3-17 (release run 1.1), sign-off
   * - Cycles from the transmit timestamp to the acceptance of the first beat
     - fixed
     - 2 in every frame, with and without stalls
     - timestamp assertion of the testbench's transmit model, every run
   * - Total power (mW)
     - about 110 (estimate)
     - 120.9 (estimate)
     - route-w3-17 (release run 1.1), sign-off
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 2.84% (19.9 mV, VDD), the worse rail (estimate)
     - route-w3-17 (release run 1.1), sign-off
