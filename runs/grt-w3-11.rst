grt-w3-11: SRAM clocks held against the registers that write them (trial)
=========================================================================

grt-w3-10 from the same placement, at 6 threads, through the clock tree
and global routing, with one change in the step that feeds SRAM clocks
again after the port balance: the target of each SRAM's clock at the fast
corner is 5 ps before the core mean, or 5 ps before the mean of the
registers whose paths end at its inputs (``get_fanin`` to the SRAM's data,
address and control pins) where that is earlier, and an SRAM more than
10 ps after its target looks for a new feed. In grt-w3-10 the two SRAM
inputs below the 13 ps margin were on ``u_stats.g_macro[0]``, whose writers
(the gated ``u_stats.g_entry`` registers) came about 15 ps before the mean.

The step moved ``u_stats.g_macro[0]``'s clock from 214.2 to 189.0 ps and
``u_gen.u_state``'s from 209.8 to 195.1 ps (placement estimate, fast, core
mean 211.3 ps); the writers of the template SRAMs lie some 40 ps before
their clocks, but no feed that moved them earlier kept the latest register
where it was.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-10
     - grt-w3-11
   * - core_clk latest register, slow
     - 395.5 ps
     - 396.1 ps
   * - core_clk skew, slow / fast
     - 75.9 / 64.2 ps
     - 77.6 / 65.2 ps
   * - setup, slow
     - -16.4 ps
     - -42.8 ps
   * - hold, fast
     - +8.0 ps
     - +11.1 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +8.01 ps, 2
     - +11.07 ps, 1 (``u_gen.g_template[3]`` ``wd_in[23]``)
   * - hold buffers (shift / SRAM / functional)
     - 5,081 (740 / 2,928 / 1,413)
     - 5,207 (730 / 3,064 / 1,413)

The ten worst setup endpoints are all ``u_stats`` SRAM inputs (address from
``u_ctl.cmd_index``, -42.8 ps, and write data from ``u_stats.g_entry``),
which the earlier SRAM clocks took from. The repair after global routing
did not mend them, because the 21 ps of SRAM hold uncertainty that it set
on the SRAM clock pins also took away their 28 ps of setup uncertainty, so
it read these paths 28 ps too well (found in route-w3-11's sign-off). With
that fault in the repair, neither this trial's SRAM hold nor its setup can
be judged, and the step stays out of the flow. Not routed, no sign-off.
