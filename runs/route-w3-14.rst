route-w3-14: release attempt of 60a1f2b, frozen block, SIGNOFF FAIL on port skew
================================================================================

One ``make signoff NUM_CORES=8`` of commit ``60a1f2b`` in a clean clone with
an empty build folder: the RTL with the command and lookup mends
(runs/function-3.rst), the shift mode that times ``scan_en``, and the flow
of route-w3-13. This record covers the frozen block. The ECO's layout from
the same make is eco-layout-12.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.0 min
     - 57,136 cells (53,470 logic), 56,113 in release 1.0
   * - floorplan and placement
     - about 21 min
     - placement estimate, ideal clocks: setup -21.0 ps
   * - clock tree
     - 31.0 min
     - setup -3.5 ps, hold +5.1 ps; 1,284 hold buffers
   * - global route
     - 25.1 min
     - no overflow, 587 more hold buffers
   * - detailed route
     - 68.7 min
     - 0 violations, 30.1 GB at the peak; threshold swap of 13 cells, flow
       setup -6.6 to +11.4 ps
   * - final report and GDS
     - about 5 min
     -
   * - sign-off
     - about 12 min
     - **SIGNOFF FAIL tct**, 27 passed, failed: clocks

The one failed item::

    FAIL  clocks       15 of 16 items passed, 531 s
            fail port_skew/func/SS/core_clk: 0.053561 ns (at most 0.04705),
            u_gen.tx_axis_tkeep[9]$_SDFFE_PN1P_/CLK at 0.3919, mean 0.3383;
            32 of 878 port registers over

The typical and fast corners pass (46.0 and 42.6 ps). Every other check
passes, among them equivalence, the gate-level runs, mutants (one survivor,
runs/function-3.rst), DRC, LVS and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-13 (trial, old RTL)
     - route-w3-14
   * - setup, slow / typical / fast
     - 0 ps
     - +11.4 / +134.6 / +166.4 ps
     - +11.4 / +135.8 / +177.7 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +18.2 / +9.6 / +3.8 ps
     - +19.0 / +7.1 / +0.8 ps
   * - shift mode, setup and hold (``scan_en`` now timed)
     - 0 ps
     - not timed from ``scan_en``
     - setup +4.62 ns (``scan_en`` to an SE pin), hold +0.8 ps
   * - port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 36.0 / 29.1 / 28.2 ps
     - **53.6** / 46.0 / 42.6 ps, 32 over at the slow corner
   * - core_clk latest register, slow
     - 400 ps (plan)
     - 373.3 ps
     - 391.9 ps
   * - core_clk mean, slow
     - \-
     - 308.3 ps
     - 338.3 ps
   * - core_clk skew, slow / fast
     - 100 / 75 ps (plan)
     - 88.2 / 67.2 ps
     - **102.1** / 70.6 ps
   * - ctl_clk latency, slow (mean, skew)
     - 400 ps, skew 100 ps
     - 329.1 ps (311.1, 39.7)
     - 378.8 ps (354.4, 52.3)
   * - SRAM input hold, fast, worst
     - 13 ps (plan)
     - +18.39 ps
     - **+6.62 ps** (``u_stats.g_macro[1]`` ``wd_in[93]``, 33 inputs below 13 ps)
   * - hold buffers (shift / SRAM / functional)
     - \-
     - 4,957 (699 / 3,139 / 1,119)
     - 6,101 (697 / 2,968 / 2,436)
   * - placed cells, cell area, utilization
     - \-
     - \-
     - 67,510, 10,452.6 um2, 56.6%
   * - IR drop, power on the workload
     - 3%
     - 2.82%
     - 2.84% (19.9 mV), 120.9 mW (estimate)

``make views``, the scan shift simulation, the scan order check, the reset
check and the hold buffer count pass and reject their bad inputs.
``check_targets`` fails on the core_clk skew and the SRAM input hold (above)
and passes the rest.

Cause of the port miss
----------------------

The 31 transmit port registers ``u_gen.tx_axis_tkeep[*]`` at the core's
north-west corner share one leaf, ``clock_far_late_010809``. The port
balance lifted it to ``clkbuf_3_4_0_core_clk_regs``, and the feed from there
runs through ``clock_refeed_410805`` and ``clock_late_feed_510815``, three
``BUFx12`` on long wires at 42 to 45 ps each, slower than the two levels of
the tree below the same branch. At the end of the tree stage the port
balance reported 73 port registers over its 25 ps aim, worst 57.9 ps, against
33 and 33.8 ps in grt-w3-14. An own session on the global-route database
(not a flow step) read them 52.2 ps after the mean at the slow corner; with
the three feed buffers sized to ``BUFx24`` in that session the group came
off the top and the worst port register was ``u_core_reset_sync.first_stage``
at 49.8 ps. So sizing alone does not close it.

The whole tree also came later than in the trials on release 1.0's
placement: the core_clk mean at the slow corner is 338.3 ps against 308.3 ps
in route-w3-13, and ctl_clk, balanced to it, 354.4 against 311.1 ps. The
ungated registers' path starts with three of the builder's delay buffers
(``delaybuf_24`` to ``delaybuf_26``, about 87 ps in the global-route session)
ahead of ``clkbuf_regs_0_core_clk``. The 521 new command field flops sit on a
gated subtree of their own (``u_sched.fields_clk``, path depth 3 to 4, like
the generator's slots), and the latest groups are the statistics entry and
record registers (934 registers near 401 ps in the global-route session).
Whether the new subtree or the new placement set the builder's latency
target was not found: the trials' tree logs are not on this machine.

Not done
--------

No trial of a fix was routed. The next run needs a feed for the north-west
transmit port leaf that does not pass three long repeaters, a look at the
builder's latency balancing, and the SRAM hold margin, which the repair
after global routing set and the routed wires took down to +6.62 ps. The
sign-off ran with ``--record`` as the make does, and its figures were not
copied into ``runs/signoff.csv``, which keeps release 1.0's.
