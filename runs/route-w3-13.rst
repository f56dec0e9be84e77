route-w3-13: grt-w3-14 routed, SIGNOFF PASS (trial)
===================================================

grt-w3-14's tree stage (the flow of commit ``7b575fc``: each scan chain's
first flop near the clock's mean, and repeaters on the feeds that the late
far-register step stretches) from route-w3-10's placement, rebuilt from
committed files with ``make place``, in its own work folder at 8 threads,
from the clock tree to GDS, then ``signoff run signoff/tct.toml`` with its
own ``--out`` (no ``--record``), ``make views``, ``check-targets`` and
``hold-count``. The ECO was not laid into it, and this is not a release
run.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 25.6 min
     -
   * - global route
     - 27.2 min
     - grt-w3-14
   * - detailed route
     - 72.7 min
     - 0 violations, 29.9 GB at the peak; then the threshold swap: flow
       setup -17.9 to +11.4 ps, 13 cells to SLVT
   * - fill, final report and GDS
     - about 6 min
     -
   * - sign-off
     - 11.5 min
     - **SIGNOFF PASS tct**, 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-10 (release 1.0)
     - route-w3-12
     - route-w3-13
   * - setup, slow / typical / fast
     - 0 ps
     - +11.9 / +144.6 / +188.2 ps
     - +10.5 / +149.5 / +184.4 ps
     - +11.4 / +134.6 / +166.4 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +6.9 / +5.6 / +0.1 ps
     - +12.1 / +9.3 / +2.0 ps
     - +18.2 / +9.6 / +3.8 ps
   * - port registers from the mean, slow / typical / fast
     - 47.05 ps
     - 45.3 / 39.7 / - ps
     - 64.0 / 52.7 / - ps, 1 over
     - 36.0 / 29.1 / 28.2 ps, none over
   * - core_clk latest register, slow
     - 400 ps
     - 408.8 ps
     - 370.0 ps
     - 373.3 ps
   * - core_clk mean, slow
     - \-
     - 360.2 ps
     - 305.9 ps
     - 308.3 ps
   * - core_clk skew, slow / fast
     - 100 / 75 ps
     - 97.6 / 73.1 ps
     - 86.2 / 63.1 ps
     - 88.2 / 67.2 ps
   * - ctl_clk latency, slow (mean, skew)
     - 400 ps, skew 100 ps
     - 385.8 ps (369.0, 42.6)
     - 324.5 ps (310.1, 42.0)
     - 329.1 ps (311.1, 39.7)
   * - SRAM input hold, fast, worst
     - 13 ps
     - +0.11 ps
     - +19.15 ps
     - +18.39 ps (``u_stats.g_macro[1]`` ``wd_in[16]``)
   * - hold buffers (shift / SRAM / functional)
     - fewer than 5,347
     - 5,347 (799 / 3,173 / 1,375)
     - 4,940 (715 / 3,113 / 1,112)
     - 4,957 (699 / 3,139 / 1,119)
   * - clock slew at register pins, typical
     - 60 ps
     - 47.0 ps
     - within
     - 41.8 ps
   * - SLVT share
     - 25%
     - 5.0%
     - 7.8%
     - 7.8% (5,130 of 65,387)
   * - utilization, final
     - \-
     - 55.4%
     - 55.3%
     - 55.3%
   * - static IR drop, VDD / VSS
     - 3%
     - 2.81 / 2.50%
     - 2.82 / 2.57%
     - 2.82 / 2.55%
   * - wire
     - \-
     - \-
     - \-
     - 717,918 um

``check_targets`` passed every target (TARGETS PASS), and sign-off passed
every check. The worst port register is ``u_core_reset_sync.second_stage``,
36.0 ps after the core_clk mean at the slow corner; the global-route
estimate of grt-w3-14 had read 36.2 ps there. The transmit port registers
at the north-west corner, on their repeated feed, came 28.2 ps after the
mean at the fast corner. The worst hold is +3.8 ps at the fast corner, on
a ``u_sched`` to ``u_ctl`` snapshot path. The DRC check passed; 44,916
stock markers in 15 rules were not judged, and the deck ran on 95 of the
die's 475 windows.

This is the first routed tree of the flow that passes sign-off and every
target that ``check_targets`` measures; release 1.1 still needs one clean
``make signoff`` of the flow, with the ECO laid into this tree and routed,
which no run has done yet. Layout picture: ``route-w3-13-routed.png``.
