route-w3-17: the frozen block in release run 1.1
================================================

Release run 1.1 is one ``make signoff NUM_CORES=8`` of commit ``dce2240``
in a fresh clone, with ``build`` linked to an empty folder, from start to
end without a stop and with no stage run by hand. It took 6 h 28 min. This
record covers the frozen block; the ECO's layout from the same make is
eco-layout-15.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 3.0 min
     - 57,136 cells after synthesis
   * - placement
     - 28.5 min
     -
   * - clock tree
     - 32.1 min
     -
   * - global route
     - 30.2 min
     -
   * - detailed route
     - 75.3 min
     - 0 violations after the seventh pass (20,041, 2,803, 1,867, 41, 8, 8, 0, as in
       route-w3-14), 30.1 GB at the peak; then the threshold swap
   * - fill stage edits
     - 43.5 min, 31.0 GB at the peak
     - 5 feed buffers resized, 58 delay cells (54 at ``u_stats`` write-data
       inputs, 1 SRAM address input, 3 scan inputs); the detailed route
       went from 971 violations to 0 in six passes; then 2 cells swapped to
       SLVT
   * - final report and GDS
     - 3.9 min
     -
   * - sign-off (``signoff run signoff/tct.toml --record``)
     - 10.5 min, beside the ECO's synthesis and edit
     - **SIGNOFF PASS tct, 28 passed**; not applicable: frozen, antenna,
       rebuilt, levels, faults, record

Synthesis, placement, the clock tree, detailed routing and the fill stage
wrote databases with the same checksums as route-w3-14's and route-w3-16's
(the flow logs' own ``sha1sum`` column). The global-route database's
checksum differs, though its log equals route-w3-14's line for line but for
run times, and the detailed route after it came out the same. The fill
stage placed the same 58 delay cells as route-w3-16. Sign-off wrote the same figures to ``runs/signoff.csv`` as route-w3-16 (the
file came out unchanged), and the layout picture route-w3-17-routed.png is
the same file as route-w3-16's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-17
   * - setup, slow / typical / fast
     - 0 ps
     - +4.6 / +136.5 / +178.1 ps (the slow path ends at ``u_stats.g_macro[1]``
       ``wd_in[126]``, an estimate)
   * - hold, slow / typical / fast
     - 0 ps
     - +26.0 / +11.0 / +0.6 ps
   * - shift mode setup (``scan_en`` timed), hold
     - 0 ps
     - +4.62 ns, +0.6 ps
   * - core_clk port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 33.4 / 27.4 / 25.8 ps, none of 878 over
   * - core_clk latest register and skew, slow (plan)
     - 400 ps, 100 ps
     - 388.2 ps, 98.4 ps (mean 338.4 ps)
   * - core_clk skew, fast (plan)
     - 75 ps
     - 64.8 ps
   * - ctl_clk latest register and skew, slow
     - 400 ps, 100 ps
     - 380.5 ps, 53.3 ps
   * - SRAM input hold, fast, worst (estimate)
     - 13 ps (plan)
     - +14.08 ps (``u_stats.g_macro[2]`` ``wd_in[127]``)
   * - hold buffers (shift / SRAM / functional), delay cells
     - \-
     - 6,101 (697 / 2,968 / 2,436), and 58 delay cells, which
       ``hold_count`` does not count since their names are not ``holdN``
   * - placed cells, cell area, utilization
     - \-
     - 67,568, 10,456 um2, 56.1% (``check_targets``)
   * - SLVT share
     - 25%
     - 6.7% (4,556 cells)
   * - IR drop (VDD / VSS), power on the workload
     - 3%
     - 2.84% / 2.64%, 120.9 mW (estimate)
   * - DRC markers in the stock classes, not judged
     - \-
     - 44,538 in 15 rules, on 95 of 475 windows

The own checks, beside the ECO's detailed route: ``make views``,
``check_targets`` (TARGETS PASS), the scan shift simulation through the 16
chains (751 or 752 flops on chains 0 to 13, 540 on 14 and 15; SCAN SHIFT
PASS), the scan order check, the reset check (RESET XCHECK PASS), the hold
buffer count and ``make bench-assert`` passed, and each rejected its bad
input.

``signoff run signoff/tct.toml --release`` on the same build folder after
the make, with its own output folder, gave ``SIGNOFF PASS tct: 29 passed``,
its ``record`` check comparing the figures with ``runs/signoff.csv``.

Not done
--------

No flat timing of the block inside the chip was run. The SRAM hold margin
and the slow setup path rest on the SRAMs' typical-only views and are
estimates.
