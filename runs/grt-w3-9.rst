grt-w3-9: SLVT tree, SRAM clocks fed again, SRAM hold margin in the repair (trial)
===================================================================================

grt-w3-8 (SLVT tree) from the same placement, at 7 threads, with two more
changes:

- once the port balance is in, each SRAM whose clock at the fast corner comes
  more than 5 ps after the core mean tries every net up its own feed and the
  feed nets of the other SRAMs within 80 um, and keeps the one whose
  arrival comes nearest 5 ps before the mean (placement estimate);
- the repair after global routing gives the SRAM clock pins 21 ps of hold
  uncertainty in place of 8 ps, as in grt-w3-7.

The first step brought five SRAM clocks to the mean in the placement
estimate (``u_gen.g_template[0]`` from 272.2 to 211.2 ps, ``u_gen.u_state``
from 254.3 to 201.0 ps, against a mean of 211.6 ps), but each chose the same
net, ``clknet_2_2_0_core_clk_regs``, a level-2 net of the west half. Chosen
one at a time, none saw what the others added to that net.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-8
     - grt-w3-9
   * - core_clk latest register, slow
     - 401.0 ps
     - 432.6 ps
   * - core_clk mean, slow
     - 340.1 ps
     - 337.0 ps
   * - core_clk skew, slow / fast
     - 101.0 / 88.0 ps
     - 134.5 / 104.8 ps
   * - setup, slow
     - +3.4 ps
     - -17.9 ps
   * - hold, fast
     - +2.5 ps
     - +7.8 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +2.48 ps, 9
     - +7.83 ps, 2
   * - template SRAM clocks, fast (mean 221.8 / 219.4 ps)
     - 230.2 to 276.0 ps
     - 224.8 to 232.6 ps
   * - hold buffers (shift / SRAM / functional)
     - 4,998 (716 / 2,846 / 1,436)
     - 5,247 (717 / 2,999 / 1,531)

The SRAM side worked: every template clock lies within 13 ps of the mean,
and only two inputs of ``u_stats.g_macro[0]`` stay below the 13 ps margin
(+7.8 ps), on paths from the early ``u_stats.g_entry`` registers. The
repair stopped on ``wd_in[61]`` of that SRAM for several hundred passes
(``RSZ-0064``). The tree did not: the registers below the loaded level-2
net came about 30 ps later (``u_gen.result_slot[*]`` at 432.6 ps, slow), and
the skew rose at both corners. The trial failed on the tree. The step needs
a net per SRAM and a check that the choice makes no register later.
Not checked: not routed, no sign-off.
