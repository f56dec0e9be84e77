route-w3-15: release attempt of b4d08fd, frozen block, SIGNOFF FAIL on 0.5 ps of setup
========================================================================================

One ``make signoff NUM_CORES=8`` of commit ``b4d08fd`` in the clone of the
last release attempt. The RTL, constraints and flow up to detailed routing
are those of ``60a1f2b``, so the make kept route-w3-14's stages up to
``5_2_route.odb`` and ran again from the fill stage, which now edits the
routed database first (``flow/scripts/pre_fill.tcl``): the port leaf feeds
resized and delay cells on hold misses, routed again together. This record
covers the frozen block. The ECO's layout from the same make is
eco-layout-13.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed route
     - kept from route-w3-14
     - 57,136 cells after synthesis; routed with 0 violations
   * - fill stage edits
     - 42.4 min, 30.7 GB at the peak
     - 5 feed buffers resized, 59 delay cells (55 at ``u_stats`` write-data
       inputs, 1 SRAM address input, 3 scan inputs); the detailed route
       went from 961 violations to 0 in six passes (37.5 min)
   * - final report, GDS, sign-off
     - about 15 min
     - **SIGNOFF FAIL tct**, 27 passed, failed: slack

The one failed item::

    FAIL  slack        35 of 36 items passed, 160 s
            fail setup/func/SS: -0.000527 ns (at least 0), u_stats.g_entry[1].entry_record[96]$_DFF_P_/QN
            to u_stats.g_macro[2].u_sram.u_macro/wd_in[127]; 1 of 24637 endpoints miss, by 0.000527 ns in all

That input got an ``HB1xp67`` for hold, since it had 44.9 ps of setup slack
and the delay cell was allowed 35 ps. It took 45.4 ps. Clocks now pass, and
``check_targets`` passes every target of the plan.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-14
     - route-w3-15
   * - setup, slow / typical / fast
     - 0 ps
     - +11.4 / +135.8 / +177.7 ps
     - **-0.5** / +135.3 / +178.1 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +19.0 / +7.1 / +0.8 ps
     - +26.0 / +11.0 / +0.6 ps
   * - shift mode setup (``scan_en`` timed), hold
     - 0 ps
     - +4.62 ns, +0.8 ps
     - +4.62 ns, +0.6 ps
   * - core_clk port registers from the mean, slow / typical / fast
     - 47.05 ps
     - **53.6** / 46.0 / 42.6 ps
     - 33.4 / 27.4 / 25.8 ps, none over
   * - core_clk latest register and skew, slow (plan)
     - 400 ps, 100 ps
     - 391.9 ps, **102.1** ps
     - 388.3 ps, 98.5 ps (mean 338.4 ps)
   * - core_clk skew, fast (plan)
     - 75 ps
     - 70.6 ps
     - 64.9 ps
   * - ctl_clk latest register and skew, slow
     - 400 ps, 100 ps
     - 378.8 ps, 52.3 ps
     - 380.5 ps, 53.3 ps
   * - SRAM input hold, fast, worst (estimate)
     - 13 ps (plan)
     - **+6.62 ps**, 33 inputs below 13 ps
     - +14.14 ps (``u_stats.g_macro[1]`` ``wd_in[50]``)
   * - hold buffers (shift / SRAM / functional), delay cells
     - \-
     - 6,101 (697 / 2,968 / 2,436)
     - 6,101 as before, and the 59 delay cells, which ``hold_count`` does not
       count since their names are not ``holdN``
   * - placed cells, cell area, utilization, SLVT
     - \-
     - 67,510, 10,452.6 um2, 56.6%
     - 67,569, 10,456.3 um2, 56.6%, 6.7%
   * - IR drop, power on the workload
     - 3%
     - 2.84%, 120.9 mW (estimate)
     - 2.84%, 120.9 mW (estimate)

``make views``, ``check_targets``, the scan shift simulation, the scan order
check, the reset check, the hold buffer count and ``make bench-assert`` pass,
each rejecting its bad input. DRC, LVS, equivalence, the gate-level runs and
mutants (30 of 30, 20 of 20 in control logic) pass.

Port skew
---------

The five repeaters on the feeds of the north-west transmit port leaf and of
the core reset synchronizer's leaf went from ``BUFx12`` to ``BUFx12f``
(``BUFx16f`` for ``clock_far_late_010809``, the tkeep leaf's own feed).
Before the run, an own session on route-w3-14's extracted wires, with
sign-off's libraries and one corner a session, had reproduced every register
arrival of sign-off to 0.01 ps, and read the resized feeds at 36.0 / 33.0 /
32.5 ps. Sign-off reads 33.4 / 27.4 / 25.8 ps on the routed result, with
the mean at 338.4 ps as before. The worst port register is now
``u_gen.g_select[0].current_select[4]``. The tkeep group was also the latest
of the tree, so the slow skew dropped below the plan's 100 ps.

Delay cells
-----------

A copy of the routed database is extracted, and each register data pin or
SRAM input below 2 ps of hold in the flow's terms (SRAM inputs carry the
plan's 13 ps more) gets the smallest ``HB`` cell that covers the deficit,
within its setup slack. Two earlier starts of this fill stage stopped
before sign-off. In the first, the timer rejected the extracted SPEF,
because the resized buffers' old wires came out without connections
(STA-1670); the script now destroys those wires before the extraction. In
the second, the cells kept the names that ``insert_buffer`` gave them with a
number appended, so the legalizer skipped them and global routing ran on for
minutes; the script now finds each cell by the net it drives. The third
reached sign-off, with the cells put at each SRAM's origin, its lower left
corner, instead of at the pin: 14 pins read up to 390.5 ps of slew against
320 ps, and 18 write-data inputs missed setup by up to 167.1 ps. The cells
now go to their pins (2.3 to 2.5 um away after legalization in a probe),
which is this run.

Not done
--------

The 0.5 ps setup miss is open. Main after this run allows 55, 65 and 75 ps
of setup for an ``HB1``, ``HB2`` and ``HB3`` and runs the threshold swap
after the delay cells (``558f83c``); neither has been laid out. The sign-off
ran with ``--record`` as the make does, and its figures were not copied into
``runs/signoff.csv``, which keeps release 1.0's.
