==================
Plan design review
==================

Before design work the plan was reviewed against the requirements by working
concrete cases through it (ordinary operation, limits, errors and mode
changes, and budgets) and recomputing its figures. All findings below were
accepted and the plan corrected. A row stays open until the test or run named
under "Covered by" exists and passes. Bench runs are named as the testbench
names them (``test=NAME``, each run with ``+seed=N``). One run holds two tests
(``test=core_reset,ctl_reset``), each started from both resets, because the
sign-off bench takes at most twelve runs. The rows covered by bench runs are
closed, since those runs pass. ``test=rxstate_starve`` was added for S6 and
failed on the frozen RTL (a receive-state command about 1,550 cycles over its
latency on an idle stream, against the 50-cycle bound) before the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An IPv6 frame of 82 bytes returns from a conforming translator as
       a 48-byte IPv4 packet with DF clear (RFC 7915, section 5.1), but the
       expected record had DF set, and each such frame was a mismatch.
     - high
     - DF is expected set only when the translated IPv4 packet is longer
       than 1,260 bytes. Identification stays expected zero.
     - ``test=lengths``, translated lengths of 1,259, 1,260 and 1,261 bytes
       in both directions, no mismatch
     - closed
   * - R2
     - A stream's frames are all dropped. One aging check finds three
       expired entries while the lost queue has one free place, and two
       losses vanish.
     - high
     - An aging check starts only when the queue has room for one event
       from each way.
     - ``test=aging``, a full table aged out while misses arrive at full
       rate, per-stream lost equals frames sent minus frames received
     - closed
   * - R3
     - One stream at 297.6 Mframes/s wraps its 32-bit sequence after 14.4 s.
       With a plain compare all later frames count as reordered.
     - medium
     - Serial-number compare, modulo 2^32 with a half-range window.
     - ``test=sequence``, one deliberate reordered pair across the wrap,
       exactly one reorder counted
     - closed
   * - R4
     - Stream 9 runs alone at full rate. Its transmit state is read at
       cycle t and written at t+2, and the only free cycle t+1 lies inside
       that window. A committed sequence is then overwritten by old + 1. A
       counter clear on the receive state is lost the same way.
     - medium
     - State-writing commands go through the read-modify-write hazard logic
       (wait, then forward).
     - ``test=sequence``, a sequence and a counter clear committed to
       stream 9 at full rate both take effect
     - closed
   * - R5
     - At full load the output buffer stays full, so each frame waits
       N x 3.4 ns after its timestamp and the measured latency rises with
       load.
     - medium
     - The timestamp is taken when the frame reaches the head of the
       buffer, two cycles before its first beat, and the tag CRC-16 and the
       UDP checksum are completed there.
     - ``test=latency``, fixed translator delay at full and light load,
       latency minimum equals maximum and is the same at both loads
     - closed
   * - R6
     - The command toggles fall out of step after a reset of one domain. A
       core reset after a completed command repeats it. A core reset with a
       command in flight reports it done without running it. A ctl reset
       while the core acknowledges reports the next command done without
       running it.
     - high
     - The handshake flops of both domains are cleared by either reset, and
       a command in flight at a core reset ends with SLVERR.
     - ``test=core_reset`` and ``test=ctl_reset``, each case followed by a
       command just after the reset that returns the right data
     - closed
   * - R7
     - A signature of 0x5A5A5A5A returns to its default at a ctl reset while
       about 354 frames are in flight. All come back as bad tags and later
       age out as lost, and a reset time shift ages entries at random.
     - medium
     - All settings that the core uses are core registers loaded by
       command, and a ctl reset leaves traffic alone.
     - ``test=ctl_reset``, ctl reset in mid-traffic, all frames counted
       good, no bad tag, no loss
     - closed
   * - R8
     - A core reset at beat 20 of a 48-beat frame drops ``tx_axis_tvalid``
       without ``tlast``, and afterwards the receive port takes the middle of
       a frame as a header.
     - medium
     - Transmit stops at once and the MAC transmit path shares
       ``core_rst_n``. After a core reset the receive port drops beats up to
       the next ``tlast``.
     - ``test=core_reset``, mid-frame reset on both streams, nothing
       accepted during reset, the partial frame dropped, the next frame
       checked correctly
     - closed
   * - R9
     - 70 mW of macros and about 40 mW of cells on 0.045 mm2 (2.4 W/mm2).
       With one feed point per bump the static drop scales to about 4.1%,
       over the specification's 3% limit.
     - high
     - Each bump is given as several source points under its 16 um pad,
       M8 and M9 straps lie on the bump grid, the grid is sized from the
       first power figure, and the integration notes state the bump plan.
     - Sign-off ``power`` and ``ir`` checks with these sources, run
       route-w4-1: 119.5 mW (estimate), drop 2.83% against 3% with the grid
       as built
     - closed
   * - R10
     - At 297.6 Mframes/s the 768 slots of three ways are all in use at a
       2.6 us loop. Refusals are about occupancy^3, 6% at a 1 us loop, and
       the supported loop latency was not stated.
     - medium
     - The plan states the supported loop latency (496 cycles, 0.47 us, at
       full rate for about 1% refusals, with a 2% bound) and sets the default
       aging timeout above it.
     - ``test=pressure``, full rate with the translator delay at 496 cycles,
       0.45% refused with sequence numbers far apart, within the 2% bound
     - closed
   * - R11
     - The first synthesis gives 46,000 cells and ``WAYS`` becomes 6. Twelve
       table macros in two columns need 252 um in a 242 um core.
     - medium
     - The floorplan scripts derive the columns from ``WAYS`` and check the
       fit before the outline freezes. Six ways fit the core of about 200
       by 260 um that 52% then gives.
     - Floorplan and placement at three ways, and the layout check
       ``scripts/check_layout.tcl`` run by ``make ci``, which passes on the
       three-way placement
     - closed
   * - R12
     - An output buffer slot sized for a whole frame needs 288 beats for
       9,216 bytes, 83 kbit of flops, four times the block's logic.
     - medium
     - A slot holds only the header bytes, the tag fields and the length,
       the zero fill is generated at the output, and credits count slots.
     - ``test=jumbo``, 9,216-byte and 64 to 84-byte frames mixed at full
       rate, ``tvalid`` high through every frame, lengths and checksums
       correct, also with ``tready`` high 80% of the time
     - closed
   * - R13
     - (941 - 28) / 1.05 = 870 ps leaves out clock-to-output, setup and the
       clock-path derate. With them a stage holds about 750 ps, and the
       port paths about 480, 350 and 930 ps.
     - medium
     - Budgets corrected in the plan.
     - Placed timing at the slow corner with scan flops, clock gates, OCV
       and uncertainty, within 5% of the period (run place-w3-2)
     - closed: -36.6 ps placed in place-w3-2; routed +4.6 ps in route-w3-17
       (release run 1.1) and +11.1 ps in eco-layout-15, sign-off

The ``ctl_clk`` flops (slave, staging and snapshot words) may exceed one
chain of 1,000 flops. They get separate chains as needed, which the CI
layout check covers.

Second review
=============

A second reading of the plan against the requirements found five more
cases. Each held for the plan as first written, and each now has a check in
the testbench that failed on the design before its fix (case 3 excepted,
which the design already handled).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - After a core reset at power-up the receive port dropped beats up to
       the next ``tlast``. With the MAC idle that ``tlast`` belongs to the
       first real frame, which was swallowed and later aged out, so a
       correct translator showed lost 1 and good 0.
     - high
     - The MAC resets its receive path with ``core_rst_n`` as well as its
       transmit path, so the first beat after a core reset starts a frame.
       The discard is removed.
     - ``test=core_reset``, a core reset with both ports idle, then one
       frame returned correctly: good 1, lost 0
     - closed
   * - S2
     - Entries took their insert time before their frames left the output
       buffer. With ``tx_axis_tready`` held low for 10 us, every buffered
       frame aged out, was counted lost, and then counted duplicate when
       it came back.
     - high
     - Age is counted in ``core_clk`` cycles by an age counter that stops
       while the transmit port is stalled. Five slots of 9,216-byte frames
       drain in 1,440 cycles, which the default timeout of 4,096 cycles
       covers with the supported loop.
     - ``test=aging``, ``tready`` low for 10,627 cycles with frames
       buffered, no loss and no duplicate; ``test=jumbo``, 9,216-byte
       frames alone at the default timeout
     - closed
   * - S3
     - A state write to the only running stream had to wait for a cycle
       outside the stream's read-modify-write window, and at one frame
       every three cycles there is none, so the command would hang.
     - medium
     - None needed. A transmit-state write takes the free cycle and cancels
       the pending write-back, and a receive-state write goes through the
       statistics write queue, which is never full for long.
     - ``test=sequence``, one stream at one frame every three cycles, all
       four state commands answered within 200 cycles and in effect
     - closed
   * - S4
     - The timestamp was taken a fixed time before the first beat was
       offered. When the MAC held ``tready`` low on the first beat, the
       stall was measured as translator latency.
     - medium
     - The timestamp is ``tod_time`` two cycles before the first beat is
       accepted. While the first beat waits, the time, the tag CRC-16 and
       the UDP checksum are taken again every cycle.
     - ``test=latency``, the first beat held for 2 us three times, latency
       minimum equal to maximum; a timestamp assertion on every frame of
       every run
     - closed
   * - S5
     - The plan gave ``tuser`` no meaning. A long frame with a bad FCS hit
       and removed its entry long before ``tlast``, and a short one could
       be dropped with its entry left to age out, so the same error was
       counted in two different ways.
     - medium
     - A looked-up frame that ends with ``tuser`` set gives its event and
       counts only as a MAC error, in the receive record's spare word. A
       hit still removes the entry.
     - ``test=errors``, 64-byte and 1,500-byte frames returned with
       ``tuser`` set, MAC error equal to frames sent, no loss and no
       latency
     - closed
   * - S6
     - One stream keeps losing frames while a receive-state command for it
       waits. The command never passed a queued lost event of its stream,
       the lost queue never ran dry of that stream, and other streams'
       events took the free cycles, so the command could wait without
       bound.
     - medium
     - The command waits only for the lost events of its stream that were
       queued before it started. Later ones may be applied after it. It
       completes within 50 ``core_clk`` cycles at the statistics unit.
     - ``test=rxstate_starve``, one stream losing frames at full rate with
       receive events of other streams, every receive-state command within
       the bound
     - closed

DF and Identification ECO
=========================

The ECO's plan was reviewed on its own against the requirements, RFC 7915
and RFC 6864, by working the policy cases through it cycle by cycle and by
computing its CRC terms and its worked example again. Those figures, the
exhaustive DF and Identification cases and the injected wrong fields all
agreed with the plan. The rows below are what did not. Each rule that
the bench can reach is covered in ``test=faults`` on the patched copy.
Rows E1, E4, E7 and E9 were also checked with hand-made faults in the
patched RTL, each of which fails that run (run eco-function-1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - Code 2, two-beat IPv4 returns back to back, frame A with DF set and
       frame B with DF clear. The decision in cycle 5 reads ``f``, which
       the plan registers only in the receive checker in cycle 3 and does
       not say is held. Read from the second stage, ``f`` is B's by cycle
       5 and A counts as a mismatch.
     - medium
     - The table registers ``f`` once (``decide_dont_fragment``) beside
       the flags at the end of cycle 4. The receive register is loaded
       only with ``lookup_valid``.
     - ``test=faults``, 60-byte returns at the minimum spacing with DF and
       the Identification changing from frame to frame, under every code,
       and IPv6 returns right behind DF frames of code 3; ``f`` taken from
       the second stage, or from a receive register loaded every cycle,
       fails the run
     - closed
   * - E2
     - The size table counts three ways, while the run name route-w4-1
       suggests four.
     - low
     - None in the design. Route-w4-1 is built at ``WAYS`` = 3 (14
       macros), which the plan now states beside the size table.
     - The cell and flop count of the ECO layout run: eco-layout-15 has 14
       macros, 60,355 cells after synthesis, 11,688 flops and 68,188
       placed cells
     - closed
   * - E3
     - The 2% limit counts instances added or changed, and the plan
       counted only added cells. Scan neighbours of the new flops, the
       replaced flag AND and resized drivers were left out.
     - low
     - The plan counts an instance as changed when it is removed,
       resized, reconnected or moved, and estimates about 1,000 instances
       (1.4%) against 1,472.
     - Comparison of the frozen and ECO DEF files in the ECO layout run
       (``scripts/eco_count.py``): 764 changed instances against 1,351 in
       eco-layout-15, 129 of them reconnected
     - closed
   * - E4
     - The worked example listed ``K[13]`` for Identification 0x5A3C,
       whose bit 14 is set. The XOR of the listed terms is 0x58E3B796,
       not the stated 0xC9E7B865.
     - low
     - ``K[14]`` in the list. The value was right.
     - ``test=faults``, the model's digests and verdicts of the example
       under every code, and every single-bit Identification and 0xFFFF
       returned on streams of codes 1 and 3
     - closed
   * - E5
     - The statistics table said "no match under the stream's policy". A
       frame in flight across a change from code 0 to code 1 would then
       be read as good, while the block judges it by code 0.
     - low
     - The interface names the policy of the template the frame was sent
       from.
     - ``test=faults``, code 0 changed to 2 with frames in flight: the
       frames of code 0 returned after the command stay mismatches
     - closed
   * - E6
     - Minor points without a failing case: the ``K_DF`` candidates were
       said to keep the flag path depth although shared XOR outputs put
       inverters behind the macro data, the cycle-5 logic was more than
       one AND-OR level, beat 0 of an IPv4 frame is decoded in cycle 0,
       the 2^-31 figure holds only for frames received with DF set, and a
       good count under codes 2 and 3 says nothing about the translator's
       DF.
     - note
     - The RTL applies ``K_DF`` to the registered receive digests, and the
       plan gives the real depth of both cycles. The cycle table and the
       interface are corrected.
     - Timing of the ECO layout run for the depth: eco-layout-15 meets
       setup by +11.1 ps slow at sign-off; the rest is text
     - closed
   * - E7
     - A translator following an older DF rule could return 1,261 to
       1,280-byte IPv4 packets with DF clear.
     - note
     - None. A clear DF above 1,260 bytes fails under every code, as
       intended.
     - ``test=faults``, 1,261-byte returns with DF cleared fail under every
       code and 1,260-byte returns with DF set pass under codes 2 and 3;
       1,280 and 1,281 bytes are not sent
     - closed
   * - E8
     - A waiting insert forwarded to a lookup would need bits 1:0 on a
       forwarding path that had no load in the frozen netlist.
     - note
     - None. The table forwards no waiting insert. The policy bits reach
       the lookup only through the way macros.
     - ``test=faults``, every policy verdict comes through the macros
     - closed
   * - E9
     - Entries of different codes in neighbouring ways. Policy bits taken
       from the wrong way would judge a hit by another entry's code.
     - note
     - None. Each way registers its own bits.
     - ``test=faults``; the policy bits of way 0 used for every way fail
       the run
     - closed
   * - E10
     - The four-state reset check does not look a frame up in the first
       cycles after a core reset, so the new data flops, which have no
       reset, are not seen there.
     - note
     - None in the design. A hit needs a valid way, which reset clears.
     - ``make reset-xcheck`` and ``make eco-reset-xcheck`` (run
       eco-xcheck-1). After a core reset alone, a 64-byte IPv4 frame is
       taken at the third ``core_clk`` edge and misses. Every control output
       stays known, and the stream's record reads duplicate 1 and its
       cleared values, with ``BAD_TAG`` and ``RX_DISCARD`` at 0. Valid flops
       left unknown by reset fail both copies, while the bench without the
       lookup passed them on the frozen RTL. Only a miss is run, on
       generic gates.
     - closed
