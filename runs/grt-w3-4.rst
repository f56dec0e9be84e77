grt-w3-4: late registers and gate delays against the slow corner (trial)
========================================================================

A trial from route-w3-10's placement (``3_place.odb`` of release run 1.0)
through the clock tree and global routing, at 8 threads, with three changes
to the tree stage:

- ``gate_balance.tcl`` takes out a delay buffer ahead of a clock gate when
  the gate's latest register then lies above 405 ps at the slow corner in
  the placement estimate. It took out the buffer of eight gates:
  ``u_gen.u_head_gate``, ``u_gen.u_sum_gate``, ``u_rx.u_event_gate``,
  ``u_rx.u_frame_gate``, ``u_rx.u_hash_gate``, ``u_rx.u_pending_gate``,
  ``u_sched.u_settings_gate`` and ``u_stats.u_operation_gate`` (latest
  register 409.7 to 426.2 ps with the buffer).
- ``tree_trim.tcl`` moves the near loads of a branch buffer whose net also
  reaches buffers more than 60 um away onto a twin of that buffer on the
  same input, so that the far loads keep the branch buffer to themselves
  (``clknet_3_4_0_core_clk_regs``: 2 near loads on the twin, and three other
  nets with 1 to 8 near loads).
- ``tree_trim.tcl`` lifts the leaf buffers of registers above 405 ps at the
  slow corner one level, except leaves with port registers (2 leaves).

The limit of 405 ps comes from route-w3-10. Its tree-stage placement
estimate read the registers 18 ps later on average than the final parasitics
(-45 to +11 ps), and none that it put below 410 ps ended above 397 ps.

A first attempt of the same trial (stopped in the tree stage, not
committed) moved the far loads to the twin instead and lifted port leaves
as well. Lifting took ``clkbuf_leaf_55_core_clk_regs`` (the core reset
synchronizer's leaf) from ``clknet_3_4_0`` to ``clknet_2_2_0``, and the
port balance's estimate rose from 68.4 to 99.1 ps, so port leaves are now
left out of the lift.

Results
-------

Figures at global route are estimates on global-route parasitics, one
corner a session (``scripts/tree_report.tcl``). Hold buffers are counted on
the global-route database by ``scripts/hold_count.tcl``; no cell is added
after global routing in this flow.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - route-w3-10
     - grt-w3-4
   * - core_clk latest register, slow
     - 455.0 ps
     - 490.3 ps
   * - core_clk mean, slow
     - 392.5 ps
     - 385.6 ps
   * - core_clk skew, slow / fast
     - 109.1 / 83.7 ps
     - 147.0 / 131.7 ps
   * - setup, slow
     - -24.7 ps
     - -49.5 ps
   * - hold, fast
     - +0.4 ps
     - -10.1 ps
   * - hold buffers (shift / SRAM / functional)
     - 5,347 (799 / 3,173 / 1,375)
     - 6,876 (803 / 4,297 / 1,776)
   * - port balance, worst offset in the placement estimate
     - 63.7 ps
     - 98.8 ps

The split made the far port leaves on the west edge late. Taken off
``clknet_3_4_0``, the two near loads changed the net's Steiner tree, and in
the placement estimate the wire to ``clkbuf_leaf_52_core_clk_regs`` (200 um
west) went from 131 to 157 ps with a 354 ps slew at its end, against 268 ps
before (a what-if on route-w3-10's tree database, with only that split).
Its port registers (``u_gen.tx_axis_tkeep[*]``) then lay 98.8 ps from the
mean, where the port balance had left 68.4 ps, and the three template SRAM
clocks on the same net came later, which added 1,124 SRAM hold buffers.
The mean came down by 7 ps, since the gates without their delay buffer
and the lifted leaves are earlier, but the latest register is 35 ps later.

The trial failed. The split stays out of the flow: a branch net that
carries 200 um of wire to the port leaves needs those leaves fed from
another point of the tree, not a lighter driver. grt-w3-5 repeats the
trial without it. Not checked: the trial was not routed, and no sign-off
ran on it.
