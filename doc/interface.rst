=====================
Gniezno-TCT interface
=====================

The ``tct`` block sends UDP frames to a translator under test on its MAC
transmit stream, checks the translated frames that return on its MAC
receive stream, and keeps per-stream statistics. Software programs it
through a 32-bit AXI4-Lite slave. This document gives what is seen at the
ports and registers. All multi-byte fields are in network order.

Ports
=====

The parameter ``WAYS`` (3 to 6, default 3) sets the number of table ways.
It is read back in ``STATUS[7:4]``, which reads 3 in the block as built.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``ctl_clk``
     - in
     - 1
     -
     - Control clock, 1,882 ps, ``core_clk`` divided by two, rising edges
       on every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``tx_axis_tdata``
     - out
     - 256
     - core
     - Transmit data to the MAC
   * - ``tx_axis_tkeep``
     - out
     - 32
     - core
     - Transmit byte enables
   * - ``tx_axis_tlast``
     - out
     - 1
     - core
     - Last beat of a frame
   * - ``tx_axis_tvalid``
     - out
     - 1
     - core
     - Transmit beat valid
   * - ``tx_axis_tready``
     - in
     - 1
     - core
     - MAC accepts the transmit beat
   * - ``rx_axis_tdata``
     - in
     - 256
     - core
     - Receive data from the MAC
   * - ``rx_axis_tkeep``
     - in
     - 32
     - core
     - Receive byte enables
   * - ``rx_axis_tlast``
     - in
     - 1
     - core
     - Last beat of a frame
   * - ``rx_axis_tuser``
     - in
     - 1
     - core
     - MAC frame error (bad FCS), read on the ``tlast`` beat only
   * - ``rx_axis_tvalid``
     - in
     - 1
     - core
     - Receive beat valid
   * - ``rx_axis_tready``
     - out
     - 1
     - core
     - Block accepts the receive beat
   * - ``tod_time``
     - in
     - 40
     - core
     - Time of day of the chip (ns), used only as differences modulo 2^40
   * - ``s_axil_awaddr``
     - in
     - 12
     - ctl
     - Write address (bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ctl
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ctl
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ctl
     - Write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ctl
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ctl
     - Write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ctl
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ctl
     - Read address (bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ctl
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ctl
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ctl
     - Read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ctl
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of all clock gates, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, low in the RTL until the chains are stitched

Streams
=======

Both MAC streams are 256-bit AXI4-Stream. Frame byte ``n`` is in beat
``n / 32``, lane ``n % 32``, and lane ``i`` is ``tdata[8i+7:8i]``. ``tkeep`` is all
ones except on the ``tlast`` beat, where lanes 0 to ``k-1`` are set. Frames
carry no FCS, because the MAC adds and strips it.

Transmit
   The beats of a frame are presented back to back. ``tvalid`` stays high
   from the first beat to the last and ``tready`` only pauses them. Frames
   are 64 to 9,216 bytes long.

Receive
   ``tready`` comes from a register and drops when needed to keep the beats
   that complete a tag (called tag beats below) at least three cycles apart.
   A tag beat is beat 1 of a frame with EtherType 0x0800 and beat 2 of one
   with EtherType 0x86DD, whatever the rest of the parse finds.
   A frame's result waits at most one frame deep, which never fills, so it
   does not stop the port. With 64-byte frames arriving back to back at
   one frame per three cycles or slower, ``tready`` stays high. The MAC
   must give contiguous ``tkeep`` as above.

Generated frames
================

A frame is an Ethernet header (destination 6 bytes, source 6, EtherType 2)
followed by one of the two layouts below. Everything after the tag up to the
frame length is zero.

.. list-table::
   :header-rows: 1

   * - Family
     - EtherType
     - IP header
     - UDP header
     - Tag
     - Shortest frame
   * - IPv4
     - 0x0800
     - bytes 14 to 33 (IHL 5, no options)
     - bytes 34 to 41
     - bytes 42 to 57
     - 64 bytes
   * - IPv6
     - 0x86DD
     - bytes 14 to 53
     - bytes 54 to 61
     - bytes 62 to 77
     - 78 bytes

The header bytes come from the stream's template. Software writes the IP
length fields, the UDP length and the IPv4 header checksum consistent with
the frame length ``n`` (IPv4 total length ``n - 14`` and UDP length ``n - 34``,
IPv6 payload length and UDP length ``n - 54``). The block writes only the tag
and the UDP checksum.

Tag
---

.. list-table::
   :header-rows: 1

   * - Tag bytes
     - Field
   * - 0 to 3
     - Signature (the ``SIGNATURE`` setting)
   * - 4
     - Stream
   * - 5 to 8
     - Sequence number
   * - 9 to 13
     - Timestamp (40 bits)
   * - 14 to 15
     - CRC-16 over tag bytes 0 to 13

The CRC-16 is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF,
MSB first, no reflection and no final XOR. Its check value for the ASCII
string "123456789" is 0x29B1.

The sequence number is the stream's ``next sequence`` at issue, and each
issued frame advances it by one, refused frames included.

The timestamp is ``tod_time`` sampled two ``core_clk`` cycles before the
cycle in which the frame's first beat is accepted (``tvalid`` and ``tready``
both 1). While the first beat waits for ``tready``, the block keeps taking
the time again, and the tag CRC-16 and the UDP checksum follow it, because
all three are carried in later beats. Time spent in the output buffer or
waiting for the MAC to take the first beat is therefore not part of the
measured latency. A pause of ``tready`` after the first beat and before the
tag beat is part of it.

UDP checksum
------------

The UDP checksum is the one's-complement sum over the pseudo-header, the UDP
header with its checksum field zero, and the payload (tag, then zeros). The
IPv4 pseudo-header holds the source, the destination, a zero byte, the
protocol and the UDP length. The IPv6 pseudo-header holds the source, the
destination, the UDP length as 32 bits, three zero bytes and the next
header. A result of 0x0000 is sent as 0xFFFF. The checksum field of the
template is ignored.

Expected translation
====================

For each frame sent, the block expects the translated header below. A
returning frame matches when all fields in the table equal their expected
values. The Ethernet header, the IPv4 IHL and the IP and UDP checksums are
not compared (checksums are checked separately, see below). The
comparison is made through a 32-bit digest, so a difference goes unseen
with a probability of about 2^-32.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Field
     - IPv4 sent, IPv6 expected (RFC 7915, section 4.1)
     - IPv6 sent, IPv4 expected (RFC 7915, section 5.1)
   * - Version
     - 6
     - 4
   * - Traffic class or TOS
     - TOS copied
     - Traffic class copied
   * - Flow label
     - 0
     - not present
   * - Length
     - Payload length = total length - 20
     - Total length = payload length + 20
   * - Next header or protocol
     - Protocol copied
     - Next header copied
   * - Hop limit or TTL
     - TTL - 1 (8 bits)
     - Hop limit - 1 (8 bits)
   * - Identification
     - not present
     - 0, or any value under the stream's policy (see below)
   * - DF
     - not present
     - 1 when the total length is above 1,260 bytes, else 0 (RFC 7915,
       section 5), or also 1 where 0 is expected under the stream's policy
   * - MF and fragment offset
     - not present
     - 0 and 0
   * - Source address
     - Prefix embedding of the IPv4 source
     - IPv4 address extracted from the IPv6 source
   * - Destination address
     - Prefix embedding of the IPv4 destination
     - IPv4 address extracted from the IPv6 destination
   * - UDP ports and length
     - copied
     - copied

Because the frame grows by 20 bytes from IPv4 to IPv6 and shrinks by 20 the
other way, an IPv6 frame of 1,294 bytes is expected back with DF clear and
one of 1,295 bytes with DF set.

Note these consequences for the templates. A TTL or hop limit of 0 is
expected back as 255, and one of 1 makes a conforming translator drop the
frame. Templates therefore use 2 or more. RFC 7915, section 4.1, has a
translator fragment an IPv4 packet with DF clear whose IPv6 result exceeds
its lowest IPv6 MTU (1,280 bytes by default). Fragments are discarded here, so IPv4
templates with a total length above 1,260 bytes set DF unless the
translator's threshold is raised.

DF and Identification policy
----------------------------

RFC 7915, section 5.1, has the translator generate the Identification, and
a translator may set DF on short packets as well, although section 5 of the
same RFC asks for DF clear up to 1,260 bytes. Template bits 1:0 hold a
per-stream policy for these two fields of the IPv4 frames that come back.
The policy takes effect with the DF and Identification ECO. A block without
the ECO carries the bits into the table entry but judges every frame by
code 0.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Code (bits 1:0)
     - DF
     - Identification
   * - 0
     - Must equal the expected value
     - Must be 0
   * - 1
     - Must equal the expected value
     - Any value
   * - 2
     - May be 1 where 0 is expected
     - Must be 0
   * - 3
     - May be 1 where 0 is expected
     - Any value

A DF of 0 where 1 is expected (above 1,260 bytes) is a mismatch under every
code. Every other field is compared as in the table above, so a frame with
a generated Identification and a wrong TTL is still a mismatch under code 1
or 3. Under codes 2 and 3 a difference in a frame received with DF set
goes unseen with a probability of about 2^-31 instead of 2^-32. With DF
clear the second candidate is not used and the figure stays 2^-32.

Codes 2 and 3 count as good a frame whose DF breaks the 1,260-byte rule of
RFC 7915, so a good count under them says nothing about the translator's
DF. Use code 0 or 1 to test that rule.

The policy is written with the rest of the template by ``TEMPLATE_WRITE``
(``STAGE15`` bits 1:0) and, like the template, has no reset value. It acts
only on frames that come back as IPv4, which are those of IPv6 templates.
Software writes 0 in IPv4 templates. Each frame is judged by the policy of
the template it was sent from, so a policy change applies from the next
frame issued and needs no drained loop.

Address mapping
---------------

Addresses follow RFC 6052, sections 2.2 and 2.3, with one global prefix.
The prefix is the 96 bits of ``PREFIX0`` (address bits 127:96), ``PREFIX1``
(95:64) and ``PREFIX2`` (63:32), and ``PREFIX_LENGTH`` gives its length. Prefix
bits beyond the length are taken as zero. For an IPv4 address ``a.b.c.d``
(``a`` the most significant byte), the embedded address is, byte by byte:

.. list-table::
   :header-rows: 1

   * - Length
     - Bytes 0 to 7
     - Byte 8 (u)
     - Bytes 9 to 15
   * - 32
     - P0 to P3, a, b, c, d
     - 0
     - 0
   * - 40
     - P0 to P4, a, b, c
     - 0
     - d, then 0
   * - 48
     - P0 to P5, a, b
     - 0
     - c, d, then 0
   * - 56
     - P0 to P6, a
     - 0
     - b, c, d, then 0
   * - 64
     - P0 to P7
     - 0
     - a, b, c, d, then 0
   * - 96
     - P0 to P7
     - P8
     - P9 to P11, a, b, c, d

``Pi`` is prefix byte ``i``. For a /96 prefix RFC 6052, section 2.2, requires
bits 64 to 71 to be zero, and software writes ``PREFIX2[31:24]`` as zero. The
block copies that byte as written. Extraction reads the IPv4 bytes from the
same positions and does not check the other bytes.

Receive checks
==============

Each returning frame goes through the checks below in order. A frame that
passes the parse and tag checks is looked up in the table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Result
   * - EtherType 0x0800 with version 4, IHL 5, protocol 17, MF 0, offset 0
     - IPv4 frame, tag at byte 42
   * - EtherType 0x86DD with version 6, next header 17
     - IPv6 frame, tag at byte 62
   * - Other EtherType, or an IPv4 or IPv6 header that fails the line above
     - Discarded
   * - Frame ends before the end of the tag (IPv4 below 58 bytes, IPv6 below
       78 bytes)
     - Discarded
   * - Signature differs from ``SIGNATURE``, or the tag CRC-16 is wrong
     - Bad tag
   * - Otherwise
     - Looked up by {stream, sequence} of the tag

A discarded frame adds 1 to ``RX_DISCARD`` and a bad tag adds 1 to
``BAD_TAG``. Neither gives a per-stream event. The receive time of a looked-up
frame is ``tod_time`` in the cycle its tag beat is accepted (beat 1 for IPv4,
beat 2 for IPv6).

At ``tlast`` the checksum verdict is formed. It is good when all of these
hold:

- For IPv4, the header checksum is correct.
- The UDP checksum is correct over the pseudo-header and the UDP-length
  bytes of the datagram. An IPv4 checksum of 0 means not computed and
  passes. An IPv6 checksum of 0 fails.
- The frame holds at least 14 plus the IP length (IPv4 total length, or 40
  plus the IPv6 payload length) bytes. Bytes beyond that are padding and are
  ignored.
- The UDP length equals the IP payload length.

A looked-up frame whose ``tlast`` beat has ``tuser`` = 1 was damaged on the
line, so its checksums and latency mean nothing. It still gives its receive
event, which counts only as a MAC error (see below), and a hit still removes
the entry, so the frame is never counted lost as well. ``tuser`` does not
change the outcome of a frame that is discarded or has a bad tag.

Statistics
==========

Each looked-up frame gives one receive event for its stream, in frame order.
Its latency is ``(receive time - tag timestamp) mod 2^40``, saturated at
0xFFFFFFFF. A hit removes the entry. Each aged-out entry gives one lost
event for the stream held in the entry.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Updates to the stream's record
   * - Frame ended with ``tuser`` = 1, hit or miss
     - MAC error + 1, nothing else
   * - Miss (no valid entry for the key), ``tuser`` = 0
     - duplicate + 1, nothing else
   * - Hit, ``tuser`` = 0
     - latency minimum, maximum and sum updated, the sequence rule applied,
       then exactly one of, in this order: checksum error + 1 (verdict bad),
       else mismatch + 1 (no match under the policy of the template the
       frame was sent from), else good + 1
   * - Lost (entry aged out)
     - lost + 1

Every receive event adds 1 to exactly one of good, mismatch, checksum error,
duplicate and MAC error, so their sum is the number of frames received for
the stream.

The sequence rule for a hit with sequence ``s`` compares it with the highest
sequence ``h`` as a serial number. With ``d = (s - h) mod 2^32``, the frame
counts as reordered when ``d >= 2^31`` (``h`` unchanged), and ``h`` becomes
``s`` when ``0 < d < 2^31``. For ``d = 0`` nothing changes. For example, with
``h`` = 0xFFFFFFFE a frame with sequence 1 moves ``h`` to 1, and a frame with
sequence 0xFFFFFFFD that follows counts as reordered.

Age is measured by a 40-bit age counter, cleared by a core reset. The
transmit port is stalled in a cycle with ``tx_axis_tvalid`` = 1 and
``tx_axis_tready`` = 0, and the stall is taken into a register before it
reaches the counter. The counter therefore steps at the end of every
``core_clk`` cycle except one that follows a stalled cycle. For example, with
the port stalled in cycles 10 to 12, the counter does not step at the ends of
cycles 11, 12 and 13 and reads the same value in cycles 11 to 14. Over any
interval it counts the unstalled cycles to within one. While the MAC
holds back the transmit stream, frames whose entries are already in the
table wait in the output buffer, so their entries must not age. An entry
ages out when a check of its slot finds
``(now - insert time) mod 2^24 > AGING_TIMEOUT``, with both times taken as
``age_counter[TIME_SHIFT +: 24]``. ``tod_time`` serves latency only. The scan
reaches all slots within about 0.72 us while its queue has room and
``CONTROL.aging`` is 1. While the lost queue is full the scan waits, and at
the full receive rate lost events are counted at about one in six cycles.
A frame whose entry has aged out counts as lost and, if it still returns, as
a received duplicate.

An insert is refused when all candidate slots of the frame's key are valid.
The frame is then not sent, its sequence number stays used (a gap that is
not counted as loss), and ``REFUSED`` adds 1. Which keys collide depends on
the table's hash functions, given in ``doc/plan.rst``.

Records
=======

Template
--------

Each stream has a 512-bit template, bit 511 first. Header byte ``i`` (0 to 61)
is template bits ``[511-8i -: 8]``. ``STAGE0`` holds header bytes 0 to 3
with byte 0 in bits 31:24.

.. list-table::
   :header-rows: 1

   * - Template bits
     - Contents
   * - 511:16
     - Header bytes 0 to 61 (for IPv4, bytes 42 to 61 are unused)
   * - 15:2
     - Frame length in bytes, 64 to 9,216 (78 or more for IPv6)
   * - 1:0
     - DF and Identification policy (see above), carried into the table
       entry

Transmit state
--------------

.. list-table::
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - Next sequence number
   * - 1
     - Frame count (sequence numbers used, refused frames included)

Receive state
-------------

The record of a stream has twelve 32-bit words. Counters wrap at 2^32 and the latency sum at
2^64. The contents are random at power-up. Software clears a stream by
writing latency minimum 0xFFFFFFFF and all other words 0.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - Good frames
   * - 1
     - Lost
   * - 2
     - Reordered
   * - 3
     - Duplicate
   * - 4
     - Mismatch
   * - 5
     - Checksum error
   * - 6
     - Latency minimum (ns with ``tod_time`` in ns)
   * - 7
     - Latency maximum
   * - 8
     - Latency sum, bits 63:32
   * - 9
     - Latency sum, bits 31:0
   * - 10
     - Highest sequence
   * - 11
     - MAC error (frames ended with ``tuser`` = 1)

Registers
=========

AXI4-Lite with 32-bit data and a 12-bit byte address. One write and one read
can be in progress at the same time. A write is accepted with
``awready`` and ``wready`` high together for one cycle, the cycle after both
``awvalid`` and ``wvalid`` are seen high. The ready signals come from
registers, so the port has no path from a valid input to a ready output. No second write is accepted until the B response of
the first has been taken. A read raises ``arready`` the cycle after ``arvalid`` is seen, and then
``rvalid`` with the data.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x54435401
     -
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] busy, from the acceptance of a COMMAND write until its
       ``bvalid`` rises. [1] error, the last command ended with SLVERR. [2] the core is in reset. [7:4] ``WAYS``.
   * - 0x008
     - COMMAND
     - WO
     -
     - [3:0] opcode, [15:8] index. The B response is held until the command
       completes.
   * - 0x040 to 0x07C
     - STAGE0 to STAGE15
     - RW
     - 0
     - Staging words, ``wstrb`` honoured
   * - 0x080 to 0x0BC
     - SNAP0 to SNAP15
     - RO
     - 0
     - Snapshot words

Unused bits read 0. ``STATUS[2]`` follows the synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read or write of a listed register, as allowed
     - OKAY
   * - Read of COMMAND
     - 0, OKAY
   * - Write of ID, STATUS or a SNAP word
     - No effect, SLVERR
   * - Read or write of any other address
     - Read data 0, no effect, SLVERR

Commands
========

A write to COMMAND starts a command, with data in the STAGE words. The B
response comes when the core has completed it. A read command copies its
record into the SNAP words before ``bvalid`` rises, with the words beyond the
record zero. ``wstrb`` is not applied to COMMAND.

.. list-table::
   :header-rows: 1
   :widths: 6 20 10 64

   * - Op
     - Name
     - Index
     - Data
   * - 1
     - TEMPLATE_WRITE
     - stream
     - STAGE0 to STAGE15 = template bits 511:0 (STAGE0 = bits 511:480)
   * - 2
     - TEMPLATE_READ
     - stream
     - SNAP0 to SNAP15 = template
   * - 3
     - TXSTATE_WRITE
     - stream
     - STAGE0 = next sequence, STAGE1 = frame count
   * - 4
     - TXSTATE_READ
     - stream
     - SNAP0 = next sequence, SNAP1 = frame count
   * - 5
     - RXSTATE_WRITE
     - stream
     - STAGE0 to STAGE11 = receive words 0 to 11
   * - 6
     - RXSTATE_READ
     - stream
     - SNAP0 to SNAP11 = receive words 0 to 11
   * - 7
     - SETTING_WRITE
     - setting
     - STAGE0 = value
   * - 8
     - SETTING_READ
     - setting
     - SNAP0 = value
   * - 9
     - STREAM_ENABLE
     - stream
     - STAGE0[0] = enable

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Outcome
     - ``bresp``
     - Effect
   * - Command completed
     - OKAY
     - As in the table above, STATUS.error cleared
   * - Opcode 0 or 10 to 15
     - SLVERR
     - None, STATUS.error set
   * - Setting index above 12, or a setting value not allowed (see below)
     - SLVERR
     - None, STATUS.error set
   * - Core reset while the command is in flight
     - SLVERR
     - May or may not have taken effect, SNAP unchanged, STATUS.error set

A COMMAND write is not accepted (``awready`` and ``wready`` stay low) in a
``ctl_clk`` cycle whose first edge finds the core in reset. A core reset that
begins at that edge or in the middle of the cycle can still meet a COMMAND
write accepted at the end of the cycle. Such a write is a command in flight
at a core reset, so it ends with SLVERR, has no effect and sets STATUS.error.
A SNAP word changes only when a
read command completes with OKAY, or at a ctl reset.

Settings
--------

The settings are core registers, reset by a core reset only.

.. list-table::
   :header-rows: 1
   :widths: 6 18 46 30

   * - Index
     - Name
     - Value
     - Reset
   * - 0
     - SIGNATURE
     - 32 bits, written into each tag and checked on return
     - 0
   * - 1
     - PREFIX0
     - Prefix bits 127:96
     - 0
   * - 2
     - PREFIX1
     - Prefix bits 95:64
     - 0
   * - 3
     - PREFIX2
     - Prefix bits 63:32
     - 0
   * - 4
     - PREFIX_LENGTH
     - 32, 40, 48, 56, 64 or 96. Other values give SLVERR and no change.
     - 96
   * - 5
     - PACING
     - [15:0] minimum cycles between the issues of two frames, values
       below 3 act as 3. After a core reset the count starts at the reset.
     - 3
   * - 6
     - AGING_TIMEOUT
     - [23:0] in units of 2^``TIME_SHIFT`` age-counter cycles
     - 4,096
   * - 7
     - TIME_SHIFT
     - 0 to 16. Values above 16 give SLVERR and no change.
     - 0
   * - 8
     - CONTROL
     - [0] ``run``, which lets the scheduler issue frames. [1] ``aging``,
       which enables the aging scan.
     - 0
   * - 9
     - REFUSED
     - Refused inserts, 32-bit counter, writable
     - 0
   * - 10
     - BAD_TAG
     - Frames with a bad tag, 32-bit counter, writable
     - 0
   * - 11
     - RX_DISCARD
     - Discarded receive frames, 32-bit counter, writable
     - 0
   * - 12
     - TX_FRAMES
     - Frames sent (counted when the first beat is accepted), 32-bit
       counter, writable
     - 0

Bits above the fields of PACING, AGING_TIMEOUT and CONTROL are ignored and
read 0.

Frames are generated only while ``CONTROL.run`` is 1 and the stream is
enabled. Stream enables are cleared by a core reset. Receive checking runs
at all times outside a core reset.

``SIGNATURE`` and ``TIME_SHIFT`` are used both when a frame is sent and when
its entry is checked. A change while frames are in the loop turns those
frames into bad tags (signature) or misjudges the age of their entries (time
shift). The prefix settings apply to frames issued after the command.
Software changes these settings with ``CONTROL.run`` at 0 and the loop
drained.

Resets
======

A reset takes effect only while its clock runs. Each reset input must be
held low for at least two rising edges of its clock. The synchronized reset
ends on the second rising edge that samples the input high, and the port is
ready for a transfer in the cycle that follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - Core alone
     - ``tx_axis_tvalid`` and ``rx_axis_tready`` are low during the reset, so a
       frame on the wire is cut short without ``tlast``. The MAC must reset
       its transmit and receive paths with ``core_rst_n`` as well, so the
       first beat that the receive port accepts after the reset starts a
       frame. The table is emptied,
       settings, counters and stream enables return to their reset values,
       and generation stops. Templates, transmit state and receive state
       survive. COMMAND writes wait, and a command in flight ends with
       SLVERR. Frames still in the loop return as misses, or as bad tags if
       ``SIGNATURE`` has not been written again.
   * - Ctl alone
     - All AXI4-Lite ready and valid outputs are low during the reset. STAGE,
       SNAP and STATUS.error return to 0. A command in flight gets no B
       response and may or may not take effect. Traffic and settings are
       not touched, and the next command runs normally.

Ordering
========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Insert, lookup and aging on one slot
     - One table operation a cycle, lookup before insert before aging.
       Decisions use the valid bits at the decision cycle. A lookup or
       aging decision ignores a way written by an insert after its read.
       An insert takes only a slot whose valid bit is clear. An entry aged
       out and then reached by a late lookup is a miss.
   * - Lookup of a key with two valid entries (for example after a
       TEMPLATE_WRITE and a TXSTATE_WRITE that rewinds the sequence while the
       stream runs)
     - The lookup removes an entry whose digest matches under that entry's
       DF and Identification policy, the one in the lowest way if several
       match. If none matches, it removes the entry in the lowest way and the
       frame counts as a mismatch. The other entry stays for a later frame
       of the key or ages out.
   * - Lookup of a key whose insert is in flight
     - Miss, unless the insert was written before the lookup's read. With
       real traffic this cannot happen, because a frame leaves only after
       its insert.
   * - Two events of one stream in the statistics update
     - Both are applied, in arrival order.
   * - TEMPLATE_WRITE while its stream runs
     - Each frame uses the old template or the new one whole, and is
       judged by the DF and Identification policy of that template.
   * - TXSTATE_WRITE while its stream runs
     - The write uses a cycle that no frame reads or writes back in. A frame
       between its read and write-back at that moment keeps the sequence it
       read, its write-back is cancelled, and every later frame sees the
       new value. The write never waits for the stream to pause.
   * - TXSTATE_READ while its stream runs
     - Returns the record before or after a frame that is between its read
       and write-back (order free).
   * - RXSTATE_WRITE during events of its stream
     - The write waits for an update in flight, and later events
       apply to the new record. Lost events of its stream that were queued
       before the command started are applied before it, and lost events
       queued after that may be applied after it. Every RXSTATE_WRITE and
       RXSTATE_READ completes at most 7 x (2 x ``WAYS`` + 1) + 1 ``core_clk``
       cycles after it starts (50 at three ways), under any mix of receive, lost and other-stream events, and
       at most 8 cycles after it starts with receive events alone. The
       count runs from the first cycle of ``rxs_cmd_valid`` at the
       statistics unit to the cycle of ``rxs_cmd_done``, so a command done
       in the cycle after its start takes 1 cycle. At the AXI4-Lite port the
       handshake between the two clock domains comes on top, with at most 9
       more ``core_clk`` cycles from the first cycle in which ``awvalid`` and
       ``wvalid`` of the COMMAND write are both high to ``bvalid``.
   * - RXSTATE_READ during events of its stream
     - Returns the record after all events issued before the read.
   * - Counter write (settings 9 to 12) in a cycle where the counter counts
     - The counter holds the written value or one more (order free).
   * - STREAM_ENABLE or CONTROL.run cleared while the stream runs
     - Frames already issued complete normally, and no new frame of that
       stream is issued.
   * - SNAP read while a read command completes
     - Each word returns old or new whole (order free). Software reads SNAP
       after the B response.
   * - AXI4-Lite read and write of one register in the same cycle
     - The read returns the old value. A read accepted in a later cycle
       returns the new value.
   * - First access after a reset ends
     - A request presented in the first cycle after the reset ends is
       accepted one cycle later, as any request is, and sees the reset values.
       After a core reset, a COMMAND write that waited is accepted once the
       core's synchronized reset releases (``test=core_reset`` sees it four
       ``core_clk`` cycles after ``core_rst_n`` rises). ``rx_axis_tready`` rises
       in the first cycle after a core reset ends.
