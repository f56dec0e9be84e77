eco-layout-15: the DF and Identification ECO in release run 1.1
===============================================================

The ECO part of release run 1.1 (``make signoff NUM_CORES=8`` of
``dce2240`` from an empty build folder, runs/route-w3-17.rst), laid into
route-w3-17's final database. The ``eco-rewire`` stage ran inside
``make eco-route``, as the make calls it.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis, ``eco_diff.py`` and edit
     - 4 min, beside the frozen sign-off
     - 92 new registers, 441 gates copied and 80 frozen gates reused; 533
       cells added, 15 buffers swept from the scan paths, 92 new flops on
       19 leaf buffers of their own, 271 changed nets unrouted; 22 repair
       cells on global-route wires, 4 frozen cells set back, as in
       eco-layout-14
   * - route: repair, detailed route, threshold swap, delay cells
     - 84.4 min
     - detailed route of every signal net from its global route in 77.7 min,
       30.4 GB at the peak, 22,631 violations after the first pass and 0
       after the seventh; 3 cells to SLVT; no delay cell, so no second
       detailed route
   * - ``eco-rewire``
     - 41.4 min
     - the same 50 signal nets without wires as in eco-layout-14, near the
       three swapped cells, routed in one detailed route (37.5 min, 29.3 GB
       at the peak), 232 violations after the first pass and 0 after the
       sixth; fill placed again
   * - final database and GDS (``eco-final``)
     - 5 min
     -
   * - sign-off (``signoff run signoff/tct_eco.toml --record``)
     - 22 min, beside the ECO's views and other runs
     - **SIGNOFF PASS tct_eco, 29 passed**; not applicable: antenna,
       rebuilt, levels, faults, record
   * - instances added or changed (``make eco-count``)
     - \-
     - 626 added, 6 removed, 3 resized, 0 moved, 129 reconnected: 764
       changed instances against 1,351 (2% of 67,582), within the limit

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - eco-layout-15
   * - setup, slow / typical / fast
     - 0 ps
     - +11.1 / +134.9 / +175.7 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +26.2 / +13.6 / +2.2 ps
   * - shift mode setup (``scan_en`` timed), hold
     - 0 ps
     - +4.61 ns, +2.2 ps
   * - core_clk port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 33.2 / 27.3 / 27.1 ps, none of 878 over
   * - core_clk latest register and skew, slow (plan)
     - 400 ps, 100 ps
     - 388.9 ps, 99.1 ps (mean 339.2 ps)
   * - core_clk skew, fast (plan)
     - 75 ps
     - 65.0 ps
   * - ctl_clk latest register and skew, slow
     - 400 ps, 100 ps
     - 378.1 ps, 50.9 ps
   * - SRAM input hold, fast, worst (estimate)
     - 13 ps (plan)
     - +14.20 ps (``u_stats.g_macro[2]`` ``wd_in[127]``)
   * - hold buffers (shift / SRAM / functional), delay cells
     - \-
     - 6,108 (704 / 2,968 / 2,436), and the frozen block's 58 delay cells,
       which ``hold_count`` does not count
   * - placed cells, cell area, utilization
     - \-
     - 68,188, 10,561 um2, 56.4% (``check_targets``)
   * - SLVT share
     - 25%
     - 6.8% (4,629 cells)
   * - IR drop (VDD / VSS), power on the workload
     - 3%
     - 2.85% / 2.62%, 121.0 mW (estimate)
   * - DRC markers in the stock classes, not judged
     - \-
     - 44,334 in 16 rules, on 95 of 475 windows

The own checks on the ECO's final database: ``make eco-views`` built the
views, ``check_targets`` gave TARGETS PASS, and the scan shift simulation
gave SCAN SHIFT PASS (757 to 759 flops on chains 0 to 13, 540 on 14 and
15). The reset check on the patched copy (RESET XCHECK PASS, both bad
inputs rejected), the synthesis reuse check (rejecting the inverted frozen
gate) and the hold buffer count passed.

``signoff run signoff/tct_eco.toml --release`` on the same build folder
after the make, with its own output folder, gave ``SIGNOFF PASS tct_eco: 30
passed``, its ``record`` check comparing the figures with ``runs/signoff.csv``.

Not done
--------

No flat timing of the block inside the chip was run. The SRAM hold margin
rests on the SRAMs' typical-only views and is an estimate.
