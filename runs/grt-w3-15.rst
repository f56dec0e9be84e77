grt-w3-15: direct repeater feeds for late port leaves (trial, not taken)
========================================================================

grt-w3-14's flow with one more step, uncommitted: after the last port
balance, a leaf whose port registers all lie more than 25 ps after the mean
gets a feed of its own, a line of ``BUFx12`` repeaters every 60 um straight
from the net up its branch whose arrival, tried level by level in the
placement estimate, brings the registers nearest the mean. The idea is the
one that cts-w3-10 left open ("a feed of their own that is faster than the
tree's path to the corner"). From route-w3-10's placement rebuilt from
committed files, at 7 threads, through the clock tree and global routing,
run beside grt-w3-14.

In the placement estimate the step fed two leaves: the 31 transmit port
registers at the north-west corner from ``clknet_1_1_0_core_clk_regs`` over
three repeaters (36.5 to 10.9 ps from the mean) and two registers on
``clknet_leaf_55`` from ``clknet_2_2_0`` over two (34.0 to 6.5 ps). The
step took about six minutes.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-14
     - grt-w3-15
   * - worst port register, slow
     - 36.2 ps
     - 39.7 ps (``u_gen.tx_axis_tlast``)
   * - worst port register, fast
     - 27.1 ps
     - 35.2 ps (``u_gen.tx_axis_tlast``)
   * - worst chain end, slow / fast
     - 30.5 / 27.0 ps
     - 39.6 / 35.1 ps
   * - core_clk latest register, slow
     - 395.1 ps
     - 401.0 ps (3 registers above 400 ps)
   * - core_clk skew, slow / fast
     - 78.0 / 61.3 ps
     - 83.6 / 63.0 ps
   * - setup, slow
     - -11.1 ps
     - -5.3 ps
   * - hold buffers (shift / SRAM / functional)
     - 4,957 (699 / 3,139 / 1,119)
     - 4,932 (694 / 3,194 / 1,044)

The transmit registers that the placement estimate put 10.9 ps from the
mean came 39.7 ps from it on global routes, later than without the step:
the estimate of a new 190 um repeater line misread it by about 29 ps, as it
misread the long feed of route-w3-12's miss. The step was not committed,
and grt-w3-14 was routed instead.
