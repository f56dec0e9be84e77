route-w3-16: release attempt of 52459c7, frozen block, SIGNOFF PASS
===================================================================

One ``make signoff NUM_CORES=8`` of commit ``52459c7`` in the clone of the
last release attempts. The RTL, constraints and flow up to detailed routing
are those of ``60a1f2b``, so the make kept route-w3-14's stages up to
``5_2_route.odb`` and ran again from the fill stage. Against route-w3-15,
the fill stage's delay cells now count 50, 60 and 71 ps of setup for an
``HB1``, ``HB2`` and ``HB3`` (35, 48 and 62 before), and the threshold swap
runs again after them. This record covers the frozen block. The ECO's
layout from the same make is eco-layout-14.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed route
     - kept from route-w3-14
     - 57,136 cells after synthesis; routed with 0 violations
   * - fill stage edits
     - 47.9 min, 30.1 GB at the peak
     - 5 feed buffers resized, 58 delay cells (54 at ``u_stats`` write-data
       inputs, 1 SRAM address input, 3 scan inputs); the detailed route
       went from 971 violations to 0 in six passes (41.1 min); then 2
       cells swapped to SLVT, the flow's worst setup from 3.6 to 4.6 ps
   * - final report, GDS, sign-off
     - about 15 min
     - SIGNOFF FAIL tct, 27 passed, failed: slack, on the pending row
       alone: nothing failed under it any more. With the row removed, a
       second sign-off of the same build gave **SIGNOFF PASS tct**
       (below)

The input that route-w3-15 missed, ``u_stats.g_macro[2]`` ``wd_in[127]``,
had 44.0 ps of setup slack and 1.0 ps of hold in the flow's terms, below
the 50 ps that an ``HB1`` now counts, so it got no delay cell (the fill
stage's warning ``FLW-0986``). Its SRAM hold is +14.08 ps, the worst of all
SRAM inputs and above the plan's 13 ps. The worst setup endpoint is now
``u_stats.g_macro[1]`` ``wd_in[126]``, at +4.6 ps, behind the delay cell
that it got with 52.8 ps of setup slack: that ``HB1`` took about 48 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-15
     - route-w3-16
   * - setup, slow / typical / fast
     - 0 ps
     - **-0.5** / +135.3 / +178.1 ps
     - +4.6 / +136.5 / +178.1 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +26.0 / +11.0 / +0.6 ps
     - +26.0 / +11.0 / +0.6 ps
   * - shift mode setup (``scan_en`` timed), hold
     - 0 ps
     - +4.62 ns, +0.6 ps
     - +4.62 ns, +0.6 ps
   * - core_clk port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 33.4 / 27.4 / 25.8 ps
     - 33.4 / 27.4 / 25.8 ps, none over
   * - core_clk latest register and skew, slow (plan)
     - 400 ps, 100 ps
     - 388.3 ps, 98.5 ps
     - 388.2 ps, 98.4 ps (mean 338.4 ps)
   * - core_clk skew, fast (plan)
     - 75 ps
     - 64.9 ps
     - 64.8 ps
   * - ctl_clk latest register and skew, slow
     - 400 ps, 100 ps
     - 380.5 ps, 53.3 ps
     - 380.5 ps, 53.3 ps
   * - SRAM input hold, fast, worst (estimate)
     - 13 ps (plan)
     - +14.14 ps
     - +14.08 ps (``u_stats.g_macro[2]`` ``wd_in[127]``)
   * - hold buffers (shift / SRAM / functional), delay cells
     - \-
     - 6,101 (697 / 2,968 / 2,436), and 59 delay cells
     - 6,101 as before, and the 58 delay cells, which ``hold_count`` does
       not count since their names are not ``holdN``
   * - placed cells, cell area
     - \-
     - 67,569, 10,456.3 um2
     - 67,568, 10,456 um2
   * - IR drop (VDD / VSS), power on the workload
     - 3%
     - 2.84%, 120.9 mW (estimate)
     - 2.84% / 2.64%, 120.9 mW (estimate)

``make views``, ``check_targets``, the scan shift simulation, the scan order
check, the reset check, the hold buffer count and ``make bench-assert`` pass
in the make, each rejecting its bad input. DRC, LVS, equivalence, the
gate-level runs and mutants pass in sign-off.

Sign-off without the pending row
--------------------------------

The make's sign-off ran with the pending row ``tct:slack:setup/func/SS``
of route-w3-15 still in ``signoff/pending``, and sign-off fails a row under
which nothing fails. The row is gone from main. The second run,
``signoff run signoff/tct.toml -D work=build/flow --record`` on the same
build folder after the make, gave:

::

    SIGNOFF PASS tct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the make's run (setup +0.004574 ns, hold
+0.000632 ns, 61,610 timed endpoints), and ``runs/signoff.csv`` holds them.

``signoff run signoff/tct.toml --release`` on the same build folder after
that, with its own output folder, gave ``SIGNOFF PASS tct: 29 passed``,
its ``record`` check comparing the figures with ``runs/signoff.csv``.

Not done
--------

This is not a release run: the make kept route-w3-14's stages, and a
release run starts from an empty build folder. The plan's SRAM hold margin
is met by 1.08 ps at the input that got no delay cell; the margin rests on
the SRAMs' typical-only views and is an estimate.
