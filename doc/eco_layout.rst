ECO layout
==========

A functional ECO is laid into the frozen routed database rather than run
through the flow again. Outline, pins, macros, the power grid and every
unchanged cell stay where they are, and only the nets whose pins change are
routed again. The patch itself is RTL (``eco/*.patch``, applied by
``make eco-src`` to a copy under ``build/eco/src``). The layout side takes
three steps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Work
   * - ``make eco-synth``
     - Synthesizes the copy's RTL with the flow settings of the frozen run,
       in its own work folder ``build/eco/flow``, then hands unchanged
       registers the frozen run's gates (below).
   * - ``make eco-layout``
     - ``make eco-edit`` works out the functional patch, edits it into the
       frozen ``6_final.odb``, places, repairs and routes it globally;
       ``make eco-route`` routes it in detail, routes again any net left
       without wires (``make eco-rewire``) and writes the flow variant
       ``eco`` up to ``6_final.odb``, ``6_final.gds`` and the final
       netlist.
   * - ``make signoff-eco``
     - Runs ``signoff run signoff/tct_eco.toml`` on that variant, then
       ``make eco-count``.

``FROZEN_DB`` names the frozen database (``6_final.odb`` of the frozen run
by default), and ``FROZEN_SYNTH`` that run's synthesized netlist. The
frozen run's ``6_final.v``, ``6_final.sdc`` and ``6_final.def`` must lie
beside the database.

The synthesized netlist
-----------------------

ABC maps the whole flat design in one run, so any change to the RTL
regroups logic far from it. On the patched copy, 2,358 register cones
whose logic before mapping was unchanged came out with another structure,
among them 113 wide CRC-32 XOR trees (``u_expect.insert_entry``,
``u_rx.digest`` and others). The layout keeps the frozen gates there, and
sign-off's ``equiv`` could not prove those trees equal to the new mapping
(113 registers undecided in eco-layout-4). ``flow/scripts/eco_reuse.py``
therefore writes the netlist that sign-off compares with. A register takes
the frozen run's gates when its next-state logic before mapping (the
coarse netlist ``mem.json``) has the same structure over the same
registers and ports as in the frozen run, and keeps ABC's gates otherwise.
Every register input and output port of the result is then compared with
ABC's netlist by random simulation, and any difference fails the step.
``make eco-synth-bad`` inverts the frozen gate that drives
``u_expect.digest[0]``, found by its net (``tests/cases/eco_reuse_bad.py``),
and must see that failure; it also fails when the bad netlist equals the
frozen one.
On the patched copy, 10,379 registers took frozen gates and 695 kept
ABC's, and ``equiv`` then proved all 11,167 registers of eco-layout-4's layout in 29 s. The link
from the patched RTL to this netlist rests on the structural match and the
simulation, and sign-off's ``rtl`` check compares the final netlist with
the RTL directly.

Finding the patch
-----------------

No tool computes a functional patch, so ``flow/scripts/eco_diff.py`` does
it from three netlists: the frozen synthesis, the patched synthesis and the
routed netlist. Registers, clock gates, macros and ports are the leaves. A
register keeps its RTL name through synthesis and layout (Yosys adds a
suffix such as ``$_SDFF_PN0_``, which we strip before matching), but the
gates between registers do not, and ABC maps unchanged logic differently
once anything in the block has changed. Comparing cone structures therefore
finds thousands of false changes. We simulate instead. Each leaf gets 5,120
random patterns, in groups in which a one has a chance of 1/2, 31/32, 1/32,
7/8 and 1/8, and each net takes the value of its Liberty function. The
skewed groups make wide ANDs and equality compares toggle, which plain
random patterns would almost never do.

A register input whose value differs between the two syntheses has
changed, which is certain. Equal values are taken as equal functions,
which is likely but not proved. A difference behind a rare condition (an
8-bit compare, say) can hide from every pattern. The ``equiv`` check of
sign-off proves the final netlist against the patched synthesis, so such a
miss cannot pass sign-off, and ``--force`` then names the register to take
as changed. On the trial patch, the comparison found one changed register
input among 10,157 registers, where a structural comparison had reported
5,658.

Since the lookup takes the lowest way whose key and digest both match, the
digest flag of each way steers the way pick and with it the valid clear of
every entry. A valid flop's next state then differs only when a table key
matches, which no pattern does, so eco-layout-12 kept the frozen logic for
the valid flops and the ways' presence flags, and ``equiv`` failed on 776
registers.
Forcing those registers would have copied a cone for each of them, well past
the ECO's budget. The patch therefore names a cut instead. The patched RTL
keeps ``u_table.digest_equal`` through synthesis (``(* keep *)``), and
``eco/tct_eco.cuts`` lists, as a pattern and a net, the registers whose
readers take that net: the two registered digest flags of each way, which
the frozen pick reads only through their AND. In both simulations of the
frozen netlists those registers' outputs carry the patched net's values
(inverted at ``QN``), so the pick and everything behind it compare equal,
and the edit moves each reader pin onto that net, scan inputs aside. Every
cut register gets its own inverter, so that a gate which read both flags of
a way does not get one net on two pins, and the script stops on any net of
the patch with two drivers. On route-w3-14's database the edit rewires 8
pins behind 6 inverters, and sign-off's ``equiv`` and ``rtl`` passed on the
edited database before detailed routing (32 s and 296 s).

The cone of every changed input and of every new register is copied from
the patched netlist, gate by gate, as far as the leaves. Buffers are
followed, not copied. Where a net of the patched cone has the same value
and the same leaves as a net of the routed netlist, that net is used
instead of a copy, so logic that the block already holds is shared. Values
alone are not enough here. In the trial, a reset net of the routed block
matched by value but also depended on ``u_ctl.cmd_index``, and ``equiv``
failed ``u_table.result_match`` until the leaves were compared too. Nets
whose values are nearly constant over the patterns are never shared. Input
ports are taken behind their input buffers. The result is a Tcl file of
cells, flops and connections that ``eco_layout.tcl`` reads.

Editing the database
--------------------

``flow/scripts/eco_layout.tcl`` reads the frozen database and its SDC,
removes the fillers and opens incremental global routing. It then:

#. removes registers that the patch deletes, and closes their scan chains
   behind them;
#. creates the new gates and flops, and connects them and every changed
   register input as the patch says;
#. sweeps the gates left without a load, cone by cone;
#. places each new cell at the centre of its placed neighbours, and
   legalizes with every other cell LOCKED, so that only new cells move;
#. hangs each new flop on the nearest leaf of its clock root (the clock
   port, or the clock gate that clocks it in the patched netlist);
#. stitches each new flop into the chain directly after the nearest scan
   flop on the same leaf, so that no chain mixes clocks and the chain order
   by clock arrival still holds, with each chain of the clock taking an
   exact share of the new flops (below);
#. gives the new flops of each leaf buffers of their own, one ``BUFx12``
   for each group of at most 10 within 20 um, placed at the group's centre
   and fed from the level above the leaf buffer, through a twin of that
   level's driver beside it except where a clock gate drives that driver;
#. destroys the wires of every net whose pins changed and ends incremental
   global routing.

ASAP7 scan flops have QN only, as do the DFFHQN flops of synthesis, so a
new flop becomes the SDFH of the same drive and its chain gains one
inversion. The scan shift check follows the chains in the final netlist,
so it needs no change for that.

Timing repair runs on global-route parasitics with every untouched net,
and every frozen cell that sits on none of the touched nets, set
dont_touch. Repair can then only size cells on the patch and buffer nets
that the patch touched. A frozen cell on a touched net must stay free,
because the resizer stops (RSZ-3006) when it has to buffer in front of a
dont_touch pin. A hold miss on an untouched frozen
path is left as it was at this step, because mending it would change frozen
cells. The
repair cells are legalized with the same locks, and their nets are routed
again. A frozen cell that repair sized to another footprint is set back to
its frozen size first, since it may not move: on route-w3-5's database one
overlapped a neighbour and stopped the legalizer. A threshold swap keeps the
footprint and stays.

The scan shift check holds every chain of a clock within 4 flops of the
clock's even share. With N new flops of a clock and C chains, each chain
takes N / C of them (integer part) and N mod C chains take one more, so the
shares add up to N; a flop goes to the nearest chained flop whose chain
still has room. eco-layout-7 gave each chain at most the rounded-up quota
only, so the nearer chains filled first: 13 chains took 7 of the 92 new
core_clk flops and chain 5 took 1, which left it at 715 flops against a
share of 720.5. With exact shares the same edit on route-w3-8's database
gives chains of 720 and 721 flops, and the scan shift simulation passes on
its global-route database (trial on the edit's output); in eco-layout-15
the chains hold 757 to 759 flops on 0 to 13 and 540 on 14 and 15, and the
simulation passes on the final database. In that trial the last flops go
where room is left, so the longest links are 138 to 165 um (eco-layout-7:
114 to 168 um); each link over 10 um gets
a buffer beside its neighbour. The buffer's output net has a name of its
own (``eco_scan_linkN``), apart from the buffer's (``eco_scanN``).

The way back from a distant new flop to its chain successor needs a buffer
too. In eco-layout-8 a new flop 82.4 um from its neighbour drove its
successor's scan input from its own output, beside six gates of its logic,
and after detailed routing that net read 327.7 ps of slew at the slow
corner against 320 ps, so sign-off failed; the repair on global-route
wires had read 271.3 ps there and left it. Once every new flop is on its
chain, each new flop whose successor lies more than 10 um away therefore
gets a ``BUFx2`` beside it (``eco_scan_backN``) that drives the way back;
on route-w3-8's database that is 35 flops, and the flop's output then reads
92.8 ps at global route. A later flop that joins after the same neighbour
takes the successor from behind an earlier link buffer, which is then left
without a load (7 in eco-layout-8), and the sweep now removes such
buffers. Both changes are in eco-layout-15, which passes sign-off, its slew
check (``electrical``) among them.

The leaf buffers came after eco-layout-4, where the new flops hung on the
leaves as extra loads and 25 of them read 68.1 ps of clock slew at the
typical corner, against 60 ps allowed. A buffer fed from above the leaf
buffer puts its flops at about the leaf's latency. Hung on that net itself,
the new leaf buffers slowed the frozen leaves beside them (the root buffer
of ``u_rx.frame_clk`` drove 26.2 fF where it had driven 16.9 fF, and its
registers came 8.6 ps later in eco-layout-7), so since eco-layout-10 they
hang on a twin of the net's driver. Below a clock gate the twin would load
the gate's ``ICGx1``, which made the ``u_rx.frame_clk`` registers later still
on global-route wires, so a root buffer fed by a gate keeps them on its own
net. Six twins went in, and the latest register of the ECO's layout moved
from 417.7 to 417.5 ps (eco-layout-10).

Every set of nets that the script walks or sweeps is taken in name order.
Tcl handles carry memory addresses, which move with the length of the work
folder's path, and the database hands out the ids of destroyed cells again
in the order they were destroyed, so a sweep in handle order gave other ids
to the cells created after it, and another layout, from another folder
(runs/eco-repeat-1.rst).

``flow/scripts/eco_route.tcl`` then runs detailed routing, antenna repair
with a detailed route after each round, the threshold swap for setup that
the frozen flow also runs (at most 60 cells here, against the resize
budget below), the delay cells for hold that the frozen flow also puts in
(``hold_routed.tcl``, here below 0.5 ps, so that only a true miss or an
SRAM input under the plan's 13 ps costs another detailed route), fill and
``global_connect``, and writes ``6_1_fill.odb`` and its SDC. A new cell changes the pin access of frozen cells, and not only of
those beside it. In the trial, the router stopped in its third pass, after
70 minutes, on a scan input without an access point (DRT-1231) 7.5 um from
a new gate, on a net that the patch had not touched. Destroying the wires
of every frozen cell within 1 um of a new cell did not cure it: in
eco-layout-6 two attempts stopped so in their third pass, on other scan
inputs, one of them 37 um from any new cell, at 40 to 50 minutes each. The
script therefore destroys the wires of every signal net before routing and
routes them again from their kept global routes. The clock nets keep their
wires (a net that the tree builder marked CLOCK, one with a non-default
rule, or one that reaches a clock pin), so that the trees stay as signed
off; the script stops if it finds no clock net, or a signal net without a
global route. When DRT-1231 still names a pin, the script adds it to
``eco_blocked_pins.txt`` and stops, and ``make eco-layout`` starts the
route once more in a new session from the edit's database, with the nets of
every listed pin, clock nets too, cleared. A retry inside the failed
session started from the state that its stopped pass left, and in
eco-layout-4 it never converged (5,379 violations from pass 8 to pass 64).

The router works on the whole block even when only a few nets changed. At
4 threads each of its first three passes took about 30 minutes on the
trial, with 27 GB of memory at the peak, so an ECO route costs about as
much as the block's own. In eco-layout-7, with every signal net routed
again, the route took 78 minutes at 8 threads (30.0 GB at the peak) and
ended with no violation, and no pin went without an access point.

``make eco-rewire`` (``flow/scripts/eco_rewire.tcl``) follows the route. It
lists every signal net with two or more pins and no wire on the filled
database, and with none it changes nothing. Otherwise it takes the fill
out, routes those nets from their global routes in one detailed route,
stops if any is still without wires, and fills again. In eco-layout-14 the
route left 50 nets without wires, all around the three cells that the
threshold swap had changed. The incremental global route that closes the
delay-cell step ran after the swap, and no delay cell was needed, so no
detailed route followed it; in eco-layout-13 one delay cell had made that
detailed route run. A probe on route-w3-16's database showed
``global_route -end_incremental`` taking the wires of a cell's nets when
the cell is swapped inside the incremental window. In the ECO the swaps
came before ``-start_incremental``, and how they reached it was not found.

``make eco-final`` then runs ``flow/scripts/eco_names.tcl`` on the routed
database. ``insert_buffer`` gave a scan link buffer and its output net the
same name when both were asked for under one name, as in eco-layout-7, and a netlist in which a net and a cell share a name cannot be
read by Yosys ("Cannot add cell ... a signal with the same name"), while in
the extracted parasitics a node of such a net reads as a pin of the cell.
In eco-layout-7 that stopped sign-off's netlist checks and dropped part of
the parasitics of 19 nets. The script renames each net that shares a
cell's name (24 there) and changes nothing else, so no wire moves. The
flow's own ``do-6_report`` and ``do-gds`` then write the final database,
netlist, parasitics and GDS.

Limits of the method
--------------------

The script stops on a patch that it cannot lay out by itself: a new macro
or clock gate, a register moved to another clock, an output port without an
output buffer. Such a change needs a hand edit. A patch that changes only
timing and not function gives an empty patch, because simulation sees no
difference.

Sign-off of the ECO
-------------------

``signoff/tct_eco.toml`` includes the same locked limits and power sources
as the frozen design and takes its design from the patched copy. Its
``[frozen]`` table starts from the frozen ``6_final.odb`` and keeps the
ports, the pin shapes and their order, the outline, and the layers that
carry only supply (``V7``, ``M8``, ``V8`` and ``M9``, since signal routing
ends at M7). Its goals bound the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - ``cells_added``
     - 1,100
   * - ``cells_resized``
     - 120
   * - ``cells_removed``
     - 250
   * - ``cells_moved``
     - 0
   * - sum of added, resized and removed
     - 1,310

The last bound is 2% of the 65,506 cells of route-w3-6's layout.
Sign-off has no figure for reconnected instances, so ``scripts/eco_count.py``
counts every changed instance from the DEFs of the frozen and the ECO layout,
without fill, decap and tap cells, and fails when the total passes 2% of the
frozen count. An instance counts once when it is added, removed, resized,
moved or reconnected. A pin is reconnected when its net has another name in
the ECO, unless the whole net was only renamed, so a net that gains a tap or
hands some loads to a new buffer changes only the pins that moved. The script
also checks sign-off's four figures when a sign-off report of the ECO exists.
The case ``tests/cases/eco_count_split`` (a buffer that takes one load, and a
renamed net) must pass. Every other ``tests/cases/eco_count_*`` holds one kind
of change, or a line that cannot be read, and must fail. ``make ci`` shows
both.
