route-w3-12: grt-w3-12 routed (trial)
=====================================

grt-w3-12's tree stage (commit ``f4b8685``) from route-w3-10's placement,
in its own work folder at 8 threads, from the clock tree to GDS in one
make, then ``signoff run signoff/tct.toml`` with its own ``--out`` (no
``--record``), ``make views``, ``check-targets`` and ``hold-count``. The
ECO was not laid into it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 27.8 min
     -
   * - global route
     - 29.0 min
     - grt-w3-12
   * - detailed route
     - 68.7 min
     - 0 violations, 29.3 GB at the peak; then the threshold swap: flow
       setup -38.6 to +10.5 ps, 13 cells to SLVT
   * - fill, final report and GDS
     - 5.6 min
     -
   * - sign-off
     - 11.2 min
     - **SIGNOFF FAIL tct**, 25 passed, ``clocks`` failed on one item

The threshold swap now starts from -38.6 ps where route-w3-11's started
from +9.6 ps: with the SRAM setup uncertainty kept at the SRAM clock pins
the flow sees the SRAM input setup as sign-off does, and the swap took it
to +10.5 ps. Sign-off's ``slack`` check passed all 36 items.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-w3-10
     - route-w3-11
     - route-w3-12
   * - setup, slow / typical / fast
     - 0 ps
     - +11.9 / +144.6 / +188.2 ps
     - -4.9 / +143.3 / +173.1 ps
     - +10.5 / +149.5 / +184.4 ps
   * - hold, slow / typical / fast
     - 0 ps
     - +6.9 / +5.6 / +0.1 ps
     - +8.4 / +4.5 / +1.3 ps
     - +12.1 / +9.3 / +2.0 ps
   * - core_clk latest register, slow
     - 400 ps
     - 408.8 ps
     - 361.0 ps
     - 370.0 ps
   * - core_clk mean, slow
     - \-
     - 360.2 ps
     - 313.5 ps
     - 305.9 ps
   * - core_clk skew, slow / fast
     - 100 / 75 ps
     - 97.6 / 73.1 ps
     - 76.6 / 58.2 ps
     - 86.2 / 63.1 ps
   * - ctl_clk latency, slow (mean, skew)
     - 400 ps, skew 100 ps
     - 385.8 ps (369.0, 42.6)
     - 351.2 ps (332.6, 39.7)
     - 324.5 ps (310.1, 42.0)
   * - SRAM input hold, fast, worst
     - 13 ps
     - +0.11 ps
     - +13.49 ps
     - +19.15 ps (``u_table.g_way[0].u_low`` ``wd_in[51]``)
   * - hold buffers (shift / SRAM / functional)
     - fewer than 5,347
     - 5,347 (799 / 3,173 / 1,375)
     - 5,081 (740 / 2,928 / 1,413)
     - 4,940 (715 / 3,113 / 1,112)
   * - port registers from the mean, slow
     - 47.05 ps
     - 45.3 ps
     - 47.6 ps, 2 over
     - 64.0 ps, 1 over
   * - clock slew at register pins, typical
     - 60 ps
     - 47.0 ps
     - 60.7 ps
     - within (``clocks`` slew items pass)
   * - SLVT share
     - 25%
     - 5.0%
     - 7.7%
     - 7.8% (5,111 of 65,279)
   * - utilization, final
     - \-
     - 55.4%
     - 55.3%
     - 55.3%
   * - static IR drop, VDD / VSS
     - 3%
     - 2.81 / 2.50%
     - 2.82% (worse rail)
     - 2.82 / 2.57%

``check_targets`` passed every target. Sign-off failed on one register:

- ``clocks`` port skew: ``u_gen.result_slot[2]`` at 369.9 ps against a
  core_clk mean of 305.9 ps at the slow corner (64.0 ps, 47.05 ps allowed)
  and 52.7 ps at the typical corner, 1 of 876 port registers. It is the
  latest register of the block. Its clock runs from
  ``clkbuf_4_8__f_core_clk_regs`` at (104, 160) over 50 um to the repeater
  ``clock_refeed_4`` at (55, 170) and another 45 um to its leaf buffer at
  (21, 180): the repeater that the second repeater step put on that long
  feed adds a stage, and the port balance, which read it within 36.1 ps in
  the placement estimate, left it there. route-w3-11 had the same clock
  path to it; its port skew misses were reported at another register.

The DRC check passed; 45,171 markers in 16 rules that stock blocks also
break were not judged (44,641 in 15 rules in route-w3-11, 44,464 in
route-w3-10), and the deck ran on 95 of the die's 475 windows.

Every target of the plan that ``check_targets`` measures is met on these
routed wires, with 407 hold buffers fewer than release 1.0's frozen block,
and sign-off misses one port register by 17 ps. The cause is the repeater
stage on the north-west port leaves, which the placement estimate of the
port balance read at least 28 ps too early there: the next step is a port balance
after the repeaters that judges those leaves on global-route parasitics,
or a feed for them that keeps one stage. The ECO has not been laid into
this database. Layout picture: ``route-w3-12-routed.png``.
