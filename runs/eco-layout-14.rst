eco-layout-14: the DF and Identification ECO in the release attempt of 52459c7
==============================================================================

The ECO part of the ``make signoff NUM_CORES=8`` of commit ``52459c7``
(runs/route-w3-16.rst), on route-w3-16's final database, and the stage that
``ee04bff`` added after the ECO's route, run by hand on the same build
folder after the make (``make eco-rewire``, ``make eco-final``), then the
ECO's sign-off and own checks again.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and ``eco_diff.py``
     - as in eco-layout-13: 92 new registers, 8 reader pins cut over to
       the patched digest flag; 441 gates copied, 80 frozen gates reused
   * - edit
     - 533 cells added, 15 buffers swept from the scan paths, 92 new flops
       on 19 leaf buffers of their own, 271 changed nets unrouted
   * - repair on global-route wires
     - 22 repair cells (8 hold buffers), 4 frozen cells set back
   * - detailed route
     - 75.9 min, 30.3 GB at the peak, 22,631 violations after the first pass
       and 0 after the seventh
   * - threshold swap
     - 3 cells to SLVT, flow setup from 3.0 to 10.7 ps
   * - delay cells
     - none: the worst hold in the flow's terms was 1.5 ps, above the 0.5 ps
       floor, so no second detailed route ran
   * - first sign-off (in the make)
     - **SIGNOFF FAIL tct_eco**, 26 passed, failed: routing, lvs,
       parasitics, on 50 signal nets without any wire
   * - ``make eco-rewire``
     - 50 signal nets without wires routed in one detailed route (41.6 min in
       all, 29.6 GB at the peak), 232 violations after the first pass and 0
       after the sixth; fill placed again
   * - sign-off after it (``make signoff-eco``)
     - **SIGNOFF PASS tct_eco**, 29 passed; not applicable: antenna, rebuilt,
       levels, faults, record
   * - instances added or changed (``make eco-count``)
     - 626 added, 6 removed, 3 resized, 0 moved, 129 reconnected: 764
       changed instances against 1,351 (2% of 67,582), within the limit;
       sign-off's goals give the same 626, 6, 3 and 0

The 50 nets
-----------

The first sign-off failed three checks on the same nets::

    FAIL  routing      5 of 6 items passed, 548 s
            fail opens: 50 of 69535 signal nets open: net8680 (_73787_/A1 on M1 at 65.367 92.724 um
            does not reach _73771_/A), _32423_ (...), ... and 45 more

An own session on the ECO's final database found the 50 nets with no wire
at all, though each kept its global route. Each reaches a cell whose
origin lies within 3.1 um of that of one of the three cells that the threshold swap had changed (``_71605_``,
``place6977``, ``hold13357``), and 7 of them connect to one; two are
``u_stats.g_entry[1].entry_clk`` leaf nets. The ECO's route closes its
delay-cell step with ``global_route -end_incremental`` and routes in detail
only the nets of new delay cells. Here there were none, so no detailed
route followed; in eco-layout-13 one delay cell made it run, and it routed
such nets with its own. A probe on route-w3-16's database showed
``-end_incremental`` taking the wires of a cell's nets when the cell was
swapped inside the incremental window; in the ECO's route the swaps came
before ``-start_incremental``, and how they reached it was not found.
``make eco-rewire`` finds such nets on the filled database, routes them in
one detailed route with the fill taken out, and fills again, so that a make
from a clean checkout gives this layout. Every other check of the first
sign-off passed, setup (+10.6 ps) and hold (+1.5 ps) among them.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - eco-layout-13
     - eco-layout-14
   * - setup, slow / typical / fast
     - 0 ps
     - **-0.3** / +132.5 / +173.9 ps
     - +11.1 / +134.9 / +175.7 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +26.3 / +13.3 / +3.1 ps
     - +26.2 / +13.6 / +2.2 ps
   * - shift mode setup (``scan_en`` timed), hold
     - 0 ps
     - +4.61 ns, +3.1 ps
     - +4.61 ns, +2.2 ps
   * - core_clk port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 32.7 / 26.9 / 27.5 ps
     - 33.2 / 27.3 / 27.1 ps, none over
   * - core_clk latest register and skew, slow (plan)
     - 400 ps, 100 ps
     - 388.9 ps, 99.3 ps
     - 388.9 ps, 99.1 ps (mean 339.2 ps)
   * - core_clk skew, fast (plan)
     - 75 ps
     - 64.8 ps
     - 65.0 ps
   * - ctl_clk latest register and skew, slow
     - 400 ps, 100 ps
     - 377.4 ps, 50.0 ps
     - 378.1 ps, 50.9 ps
   * - SRAM input hold, fast, worst (estimate)
     - 13 ps (plan)
     - +14.26 ps
     - +14.20 ps (``u_stats.g_macro[2]`` ``wd_in[127]``)
   * - hold buffers (shift / SRAM / functional), delay cells
     - \-
     - 6,108 (704 / 2,968 / 2,436)
     - 6,108 (704 / 2,968 / 2,436), and the frozen block's 58 delay cells,
       which ``hold_count`` does not count
   * - placed cells, cell area, utilization
     - \-
     - 68,190, 10,561.3 um2, 56.9%
     - 68,188, 10,561.2 um2, 56.9%
   * - IR drop (VDD / VSS), power on the workload
     - 3%
     - 2.85%, 121.0 mW (estimate)
     - 2.85% / 2.62%, 121.0 mW (estimate)
   * - DRC markers in the stock classes, not judged
     - \-
     - \-
     - 44,334 in 16 rules

The own checks after the rewire, on its final database: ``make eco-views``
built the views; ``check_targets`` gave TARGETS PASS (the figures above);
the scan shift simulation gave SCAN SHIFT PASS (chains of 757 to 759 flops
on 0 to 13, 540 on 14 and 15); the hold buffer count is above. The reset
check on the patched copy (RESET XCHECK PASS, both bad inputs rejected) and
the synthesis reuse check (rejecting the inverted frozen gate) ran in the
make; neither reads the layout.

``signoff run signoff/tct_eco.toml --release`` on the same build folder after
that, with its own output folder, gave ``SIGNOFF PASS tct_eco: 30 passed``,
its ``record`` check comparing the figures with ``runs/signoff.csv``.

Not done
--------

This is not a release run (see route-w3-16). The ``eco-rewire`` stage ran
by hand after the make, in the clone's checkout with ``ee04bff``'s
Makefile and script; the make at ``ee04bff`` runs it in sequence after the
route.
