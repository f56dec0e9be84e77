grt-w3-13: each scan chain's first flop near the clock's mean (trial)
=====================================================================

The flow of commit ``2aea62f`` (the scan order puts first on each chain
the flop nearest its clock's mean, within 10 ps at both corners, nearest
the scan input's driver, with repeaters on its feed; the rest latest
first), from route-w3-10's placement rebuilt from committed files, at 8
threads, through the clock tree and global routing. Beside it, the flow of
``c70a753`` ran the same stages from the same placement at 6 threads as a
reference (grt-w3-12 repeated).

The reference repeated grt-w3-12 exactly: latest register 396.9 ps, mean
336.9 ps, skew 78.4 / 59.8 ps, ``ctl_clk`` 298.6 to 345.1 ps, setup -16.0
ps, 4,940 hold buffers (715 / 3,113 / 1,112). The flow's estimate on global
routes puts ``u_gen.result_slot[2]`` 59.9 ps after the core_clk mean at the
slow corner, where sign-off read 64.0 ps on route-w3-12's routed wires: the
global-route estimate of a port register's offset lies within a few ps of
sign-off's here, and the placement estimate does not (45.9 ps).

Figures on global routes, ``scripts/tree_report.tcl`` one corner a
session and ``scripts/hold_count.tcl``; port registers with the flow's own
list (``port_balance.tcl``), offsets midway between early and late as
sign-off measures them:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-12 (repeated)
     - grt-w3-13
   * - tree stage up to the scan order
     - \-
     - equal, line for line
   * - first flops of the 16 chains, placement estimate
     - latest leaf of each chain (``result_slot[2]`` 45.9 ps)
     - 0.4 to 9.6 ps from the mean, 4.7 to 156.6 um from their driver, 34 repeaters
   * - ``u_gen.result_slot[2]``, slow
     - 59.9 ps
     - 46.4 ps (second on chain 4 now)
   * - worst port register, slow
     - 32.3 ps (``u_gen.tx_axis_tlast``)
     - **52.5 ps** (``u_gen.tx_axis_tlast``)
   * - worst port register, fast
     - 37.3 ps (``u_gen.tx_axis_tkeep[16]``)
     - **55.9 ps** (``u_gen.tx_axis_tkeep[16]``)
   * - core_clk latest register, slow
     - 396.9 ps
     - 388.8 ps
   * - core_clk mean, slow
     - 336.9 ps
     - 336.3 ps
   * - core_clk skew, slow / fast
     - 78.4 / 59.8 ps
     - 72.8 / 72.6 ps
   * - setup, slow
     - -16.0 ps
     - +1.1 ps
   * - hold buffers (shift / SRAM / functional)
     - 4,940 (715 / 3,113 / 1,112)
     - 5,014 (712 / 3,198 / 1,104)

The scan order did what it was for, but the 31 transmit port registers at
the core's north-west corner came 20 ps later than in the reference though
their clock tree is the same cell for cell. Their leaf buffer
``clock_far_late_010745`` (at 2.6, 239.8 um) takes its input from the
far-register step's lift, 177 um of wire from ``clock_refeed_610742`` (at
101.5, 162.0 um) with no repeater, and that one stage took 63.7 ps in the
reference and 79.4 ps here at the fast corner: the global router laid that
wire otherwise once the scan links had moved. With sign-off reading
these offsets within a few ps of this estimate, the tree would miss the
47.05 ps port limit on those registers.

A release run of ``2aea62f`` (``make signoff`` in a clean clone, started
while this trial was in global routing) was stopped in its tree stage on
this result; nothing of it was kept. The next trials give the
north-west leaf a feed that does not hang on one long wire (grt-w3-14,
grt-w3-15).
