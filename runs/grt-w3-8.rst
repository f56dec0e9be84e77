grt-w3-8: clock tree in SLVT (trial)
====================================

From route-w3-10's placement (release run 1.0's ``3_place.odb``), at 8
threads, through the clock tree and global routing, with one change: the
tree's buffers are ``BUFx12_ASAP7_75t_SL`` in place of ``BUFx12_ASAP7_75t_L``
(the builder's list and the flow's own leaf, far-group, SRAM and feed
buffers), and the 51 clock gates are swapped from ``ICGx1_ASAP7_75t_L`` to
``ICGx1_ASAP7_75t_SL`` before the flow balances them. The delay buffers of the
gate, port and ``ctl_clk`` balance stay LVT. Flops stay LVT.

Why: the register latency is about eight buffer stages and a gate at
30 to 45 ps each at the slow corner, and the ASAP7 Liberty gives the SLVT
``BUFx12`` about 14% less delay than the LVT one at the slow corner over
the loads of the tree (20.1 against 23.3 ps at the smallest load, 89.8
against 105.4 ps at the sixth). Its leakage at the typical corner is
71.9 nW against 7.2 nW, some 20 uW more for the tree's 291 buffers, against
7.8 mW for the cells of route-w3-10. The placement estimate that guides the
flow's own tree steps uses the same wire model as before (clock wires on M5),
and the cell change does not alter the Steiner trees that those steps read,
so they stay as close to the routed wires as they were in route-w3-10.

Figures: ``scripts/tree_report.tcl`` one corner a session and the hold
count on the global-route database, with global-route parasitics and the
sign-off SDC; the SRAM input hold from a session of the fast corner alone.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - route-w3-10
     - grt-w3-8
   * - core_clk latest register, slow
     - 455.0 ps
     - 401.0 ps
   * - core_clk mean, slow
     - 392.5 ps
     - 340.1 ps
   * - core_clk skew, slow / fast
     - 109.1 / 83.7 ps
     - 101.0 / 88.0 ps
   * - ctl_clk latency, slow (mean, skew)
     - 361.6 to 405.3 ps (387.0, 43.7)
     - 327.2 to 363.4 ps (345.1, 36.2)
   * - setup, slow
     - -24.7 ps
     - +3.4 ps
   * - hold, fast
     - +0.4 ps
     - +2.5 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +0.37 ps, 8
     - +2.48 ps, 9
   * - hold buffers (shift / SRAM / functional)
     - 5,347 (799 / 3,173 / 1,375)
     - 4,998 (716 / 2,846 / 1,436)
   * - placed standard cells
     - 65,623
     - 65,300

Route-w3-10 lost 46 ps of its latest register from global route to
sign-off (455.0 to 408.8 ps), so this tree points to about 355 to 365 ps
at sign-off. The fast skew is the figure at risk: route-w3-10 lost 10.6 ps
of it (83.7 to 73.1 ps), which would leave about 77 ps against 75.

The fast-corner arrivals (dump of the trial's session) show where the
skew sits. The bulk of the 9,995 core_clk registers lies between 200 and
245 ps, then nothing from 255 to 270 ps, then 74 registers from 270 to
285 ps: ``u_gen.g_slot[*]``, ``u_gen.tx_axis_tkeep[*]``,
``u_gen.beat_count[*]``, ``u_gen.head[*]`` and the ``u_gen.slot_*``
registers, on leaves that the port balance lifted straight onto
``clkbuf_3_4_0_core_clk_regs``. That buffer stands at (125, 158) and now
has 12 loads, among them ``clkbuf_leaf_47`` (37 loads) 137 um away and
``clkbuf_leaf_51`` 192 um away at the north-west corner, and the clock
buffers of ``u_gen.g_template[0]`` to ``[3]`` 160 um away. The earliest
registers, ``u_stats.g_entry[1].entry_increment[4]`` (196.5 ps) and
``u_rx.verdict_mac_error`` (198.1 ps), hang straight on level-2 and level-4
tree nets. ``u_gen.g_template[0]``'s clock still comes 54 ps after the mean
at the fast corner, behind a feed repeater and a repair buffer.

The trial met the latency at global route and lowered the hold buffers
below route-w3-10's, but not the SRAM input margin, and the fast skew is
marginal. Its detailed route was started and then stopped in its last passes, to give the
detailed-route slot to grt-w3-10, which had met more targets by then; it has no routed
figures.
