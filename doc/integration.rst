=======================
Gniezno-TCT integration
=======================

``tct`` is a flat ASAP7 hard block with 14 SRAM macros inside, placed once
per 200GbE test port. Its outline is 189.9 by 246.2 um, with a core of
185.5 by 241.9 um (run place-w3-2). It connects to the port's MAC on the
west edge, to the control bus, the time of day, clocks and resets on the
north edge, and to the scan chains on the south edge. The ports and
registers are specified in ``doc/interface.rst`` and the block's
construction in ``doc/plan.rst``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source at the chip
   * - ``core_clk``
     - 941 ps
     - The port's core clock
   * - ``ctl_clk``
     - 1,882 ps
     - The chip's divide-by-two of ``core_clk``, with its rising edges on
       every second ``core_clk`` rising edge

The two clocks are synchronous and the block has no synchronizer between
them, so their phase at the pins matters. The block's constraints take both
clocks as rising together at the pins (``ctl_clk`` waveform {0 941}). Inside
the block, one ``core_clk`` tree drives the flops and the SRAM clock pins,
and the small ``ctl_clk`` tree is delayed at its root until its mean
register latency lies within 30 ps of the mean ``core_clk`` register
latency. The chip must therefore deliver the two clocks to the pins with
their rising edges aligned. Any skew between the two pins comes straight
out of the slack of the paths between the domains.

The register latencies below are the block's own insertion delay from the
pin to the register clock pins, which the chip's clock tree has to allow
for. ``scripts/check_targets.tcl`` measures them on the final database at
the slow and fast corners, and fails the layout when the two means lie more
than 30 ps apart at either corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Run
   * - ``core_clk`` register latency, min / mean / max (ps)
     - 289.8 / 339.2 / 388.9
     - 194.7 / 222.7 / 259.7
     - eco-layout-15
   * - ``ctl_clk`` register latency, min / mean / max (ps)
     - 327.2 / 354.5 / 378.1
     - 209.5 / 227.5 / 248.3
     - eco-layout-15
   * - ``ctl_clk`` mean less ``core_clk`` mean (ps, at most 30)
     - 15.3
     - 4.8
     - eco-layout-15

The figures are ``check_targets`` on the ECO's final database, which the
chip uses, with its extracted parasitics (``make eco-check-targets`` in
release run 1.1, with the frozen floorplan's database beside it). The
plan's targets are 400 ps for the latest register and 100 ps (slow) and
75 ps (fast) of skew, and the ECO's layout meets them, with core_clk skew
of 99.1 ps slow and 65.0 ps fast. The frozen block measured 289.8 / 338.4 /
388.2 ps slow and 194.2 / 222.1 / 259.0 ps fast (route-w3-17). The chip's
clock tree must allow for the figures as measured.

In scan shift both clocks run at 10 ns, in phase.

Resets
======

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low, with one
synchronizer each inside the block. They are bounded by a 941 ps maximum
delay from the pin to the synchronizer. A reset acts only while its clock
runs. The chip must keep the clocks running during reset and hold each
reset low for at least two rising edges of its clock.

A core reset drops ``tx_axis_tvalid`` and ``rx_axis_tready`` at once, which
cuts any frame on either stream short. The MAC's transmit and receive paths
must both be reset with ``core_rst_n``. The transmit path then drops the
partial frame it was sending, and the receive path starts again on a frame
boundary, because the block takes the first beat it accepts after a core
reset as the start of a frame. A ctl reset alone leaves traffic running.

MAC
===

The MAC adds the FCS on transmit and strips it on receive. A frame returns
20 bytes longer than it was sent when the translator maps IPv4 to IPv6, and
the MAC receive path must accept frames of 9,236 bytes plus FCS. A short
IPv6 frame mapped to IPv4 can fall below the Ethernet minimum and return
padded, which the block accepts. The MAC reports a bad FCS or other receive
error with ``rx_axis_tuser`` on the ``tlast`` beat.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Pins
     - Layer
     - Contents
   * - West
     - 583
     - M4
     - ``rx_axis_*`` from y 4.4 to 121.9 um, ``tx_axis_*`` from y 124.3 to
       241.9 um
   * - North
     - 150
     - M5
     - Clocks and resets at x 91.9 to 97.9 um, ``tod_time`` at x 101.6 to
       121.0 um, ``s_axil_*`` at x 131.4 to 185.5 um
   * - South
     - 33
     - M5
     - ``scan_en``, ``scan_in`` and ``scan_out`` at x 102.6 to 184.4 um

The positions are those of run place-w3-2. The east edge has no pins, and
the power pins are on M9 (see below).

Pin order
---------

Every port lies on its edge in the order below, read from the south end of
the west edge and from the west end of the north and south edges. The bits
of a bus lie together, lowest bit first, and each pin is on a track of its
layer. The exact positions are in the abstract LEF and in the pin order
file ``tct_pins.txt`` of the hand-off views, which ``scripts/views.tcl``
generates from the final database. ``scripts/check_targets.tcl`` holds the
database to both this table and that file.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Ports in order
   * - West
     - ``rx_axis_tdata``, ``rx_axis_tkeep``, ``rx_axis_tlast``,
       ``rx_axis_tuser``, ``rx_axis_tvalid``, ``rx_axis_tready``,
       ``tx_axis_tdata``, ``tx_axis_tkeep``, ``tx_axis_tlast``,
       ``tx_axis_tvalid``, ``tx_axis_tready``
   * - North
     - ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``,
       ``tod_time``, ``s_axil_awaddr``, ``s_axil_awvalid``,
       ``s_axil_awready``, ``s_axil_wdata``, ``s_axil_wstrb``,
       ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp``,
       ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr``,
       ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata``,
       ``s_axil_rresp``, ``s_axil_rvalid``, ``s_axil_rready``
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``

For example, ``rx_axis_tdata[0]`` is the southernmost pin of the west edge
and ``tx_axis_tready`` the northernmost, and on the north edge
``s_axil_rready`` is the pin nearest the east end.

Routing over the block
======================

The block routes its signals on M2 to M7, and M8 and M9 carry its power
grid. One M7 track in three, across the whole block, is reserved for chip
routes between other ports. M7 tracks run north to south on a 0.064 um
pitch from x 0.016 um, and the reserved ones are tracks 1, 4, 7 and so on,
at x = 0.080 + 0.192 k um (989 tracks). Each carries a routing blockage in
the block and holds no block metal, power vias included.

The abstract LEF keeps these tracks open. Its M7 obstructions are strips
over the two free tracks between reserved ones, and each strip stops
0.048 um from a reserved track's centre, which is half a minimum wire plus
the minimum spacing. A minimum-width chip wire on a reserved track is
therefore legal against the block. Wider chip wires cannot use them.
``scripts/check_targets.tcl`` fails the layout if any M7 wire or via of the
block, signal or supply, reaches into that band.

Power and bumps
===============

The block draws 121.0 mW on the bench's workload at 941 ps (eco-layout-15,
sign-off's power check at the typical corner; the frozen block route-w3-17
reads 120.9 mW). Of this, 111.9 mW are the SRAMs: their stated 4 mW
(256x64) and 6 mW (256x128) each, 70 mW for the 14, and the rest the power
in their Liberty views. The cells take 9.1 mW. That is 2.7 W/mm2 over the
core.
The figure is an estimate, since the SRAMs have typical-only views and stated
powers. Its static IR drop is held to 3% of the supply on each rail, counted
from the bumps.
The chip's drop above the bumps must be allowed for separately, since the
drops add.

The block needs the chip's bumps above it. Each bump is a 16 um pad, and
the bumps of each rail lie on a 50 um grid. The VSS grid is offset from the
VDD grid by 25 um in both directions, so the two rails are staggered. The
M9 straps (north to south) and M8 straps (east to west) are laid on the
same grid, four 1.6 um straps under each pad, at 4 um pitch. The pad
centres in block coordinates are as follows (run place-w3-2).

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 40

   * - Rail
     - Pads
     - x (um)
     - y (um)
   * - VDD
     - 15
     - 44.96, 94.96, 144.96
     - 23.12, 73.12, 123.12, 173.12, 223.12
   * - VSS
     - 16
     - 19.96, 69.96, 119.96, 169.96
     - 48.12, 98.12, 148.12, 198.12

The grid is centred on the core and keeps only the pads whose straps fit
inside it. The flow writes the feed points to ``power_sources.toml`` beside
its floorplan results, 16 points a pad where its M9 and M8 straps cross.
The sign-off IR figure rests on that model: 2.85% (19.9 mV) on VDD and
2.62% (18.4 mV) on VSS at the power above, against 3% (eco-layout-15; the
frozen block route-w3-17 reads 2.84% and 2.64%), so the grid as built (M1
and M2 rails, M5 and M6 straps at 5.4 um pitch, M7, and the M8 and M9
straps under the pads) meets the limit with 0.15 points to spare. A block
drawing about 5% more, or a pad left out, would not. A chip bump plan with fewer or more
widely spaced bumps invalidates it.

SRAMs
=====

The 14 macros (7 of 256x64 and 7 of 256x128) come with typical timing views
only. Clock-to-output is 218 ps, or 240 ps with the 10% derate that a
typical-only view takes, and address and data setup is 50 ps. Every figure
that rests on these views is an estimate: the macro read paths in the
block's timing, the macro power of 70 mW and the IR drop. The Liberty views
of the block include the macro paths as timed with these views.

Scan
====

All flops are scan flops, 11,596 in the frozen block and 11,688 in the
ECO's layout, on 16 chains of at most 1,000 flops, stitched by placement,
from ``scan_in[i]`` to ``scan_out[i]``. In the ECO's layout (eco-layout-15)
chains 0 to 13 hold 757 to 759 flops (``core_clk``), and chains 14 and 15
hold 540 each (``ctl_clk``). ``scripts/scan_shift.py`` shifted a pattern
through every chain of it with no wrong or unknown bit. The frozen block
(route-w3-17) has 751 and 752 on chains 0 to 13. The ``ctl_clk`` flops have
separate chains, so no chain mixes clocks. In shift mode both clocks run at
10 ns in phase, with 4 ns allowed at all ports, ``scan_en`` included, and
``scan_en`` may change between any two edges. In functional mode ``scan_en``
must be held at 0. The chain order follows
placement and, inside each chain, the clock tree's leaves (latest first, after
a first flop near the clock's mean); it is read from the hand-off netlist.

Hand-off views
==============

``make views`` writes the views of a final database into ``build/views/``.
It runs ``scripts/views.tcl`` once per step, each in its own session, and
takes the database from ``VIEWS_DB`` (by default the flow's
``6_final.odb``). ``make check-targets`` then holds the same database to
the targets that sign-off does not measure (SLVT share, reserved M7
tracks, clock latencies and pin order) and reports its utilization.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``tct.gds``
     - Final layout, with the SRAMs as empty cells for the chip to fill from
       their own GDS
   * - ``tct.lef``
     - Abstract with pins and obstructions, the reserved M7 tracks open
   * - ``tct_slow.lib``, ``tct_typical.lib``, ``tct_fast.lib``
     - Timing model of the functional mode at each corner
   * - ``tct.v``
     - Final netlist with scan chains and clock tree, without physical
       cells
   * - ``tct_slow.spef``, ``tct_typical.spef``, ``tct_fast.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so
       all three hold the same values.
   * - ``tct_func.sdc``, ``tct_shift.sdc``
     - The block's constraints of each mode as read by the timer, with
       port delays referred to the register clock pins
   * - ``tct_pins.txt``
     - Pin order, generated (see Pin order above)

Each Liberty view is written in a session with only its corner loaded. With
both loaded, the fast view would get the slow clock-to-output, which hides
hold at the chip. The views are written from ``constraints/tct_views.sdc``,
which reads the functional constraints without their driving cells,
because the timing model counts a driving cell into every arc from an
input, the clock ports included (about 25 ps). ``make views`` wrote them
from the routed databases of release run 1.1: route-w3-17 (the frozen
block, into ``build/views/``) and eco-layout-15 (``make eco-views``, the DF
and Identification ECO, into ``build/eco/views/``), both of which passed
sign-off. **The chip uses the ECO's views**, since the ECO is the design
that goes to silicon; the frozen block's views are kept for comparison.
Both sets are build results and are not committed.

What was checked and what was not
=================================

Release run 1.1 (``make signoff`` at ``dce2240``) signed both levels off
with the project's sign-off command and ran the own checks named above.
The chip team should know what lies outside them:

- Hold at the fast corner is met by 2.2 ps in the ECO's layout
  (eco-layout-15, a scan input of ``u_rx``) and 0.6 ps in the frozen block.
  The SRAM inputs have at least 14.2 ps (14.1 ps in the frozen block)
  against the plan's margin of 13 ps, an estimate on the typical-only SRAM
  views. Timing beside the chip's own logic can read less. No flat timing
  of the block inside the chip was run here.
- Every figure that rests on the SRAMs' typical-only views is an estimate:
  their read and write paths, their power and the IR drop.
- The core_clk tree meets the plan's 100 ps skew at the slow corner by
  0.9 ps in the ECO's layout (1.6 ps in the frozen block).
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples
  them, and markers in the rules that stock blocks also break (44,334 in
  the ECO's layout) were not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAMs are black boxes
  taken as their LEF pins.
- The Liberty views were built, and their figures were not compared with
  sign-off's timing here.
