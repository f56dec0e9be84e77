eco-layout-6: the DF and Identification ECO on route-w3-7, inside its make signoff
=================================================================================

The ECO part of route-w3-7's ``make signoff`` (worktree at ``e2d221e``):
the patched copy, its synthesis with the frozen gates handed to unchanged
registers, ``eco_layout.tcl`` on route-w3-7's final database, then the
detailed route attempts. The run was stopped by hand during the third
route attempt, so that the session could land its results, and the ECO
has no final database, sign-off, cell count or views.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 10,379 registers take the frozen gates (40,111 gates), 695 keep the
       new mapping; every register input and output port matches the new
       mapping in simulation
   * - eco_diff.py
     - 1 changed register input, 92 new registers, 431 gates copied, 87
       frozen gates reused
   * - edit
     - 523 cells added, 3 dead cells and 9 scan path buffers swept; 26 scan
       links longer than 10 um buffered beside their neighbour (up to 97.8
       um); 92 new flops on 18 leaf buffers of their own; 290 changed nets
       unrouted
   * - repair on global-route wires
     - 53 buffers on 11 nets, 6 cells resized, 16 hold buffers, 2 frozen
       cells set back; flow estimate setup +69.2 ps, hold -41.5 ps on an
       untouched frozen path
   * - route, attempt 1
     - wires of 2,626 nets beside new cells cleared; violations 7,734 and
       787 after the first two passes; DRT-1231 in the third pass on
       ``u_stats.g_entry[0].entry_record[290]/SI`` (40 min, with CI running
       beside it)
   * - route, attempt 2
     - new session, that pin's nets cleared too; 7,747 and 792; DRT-1231 in
       the third pass on ``u_stats.g_entry[0].entry_record[164]/SI`` (52 min)
   * - route, attempt 3
     - stopped by hand after 5 minutes

Each fresh attempt reaches the third pass and stops on another frozen scan
input. One blocked flop lies 2.1 um from a new scan buffer, the other 37 um
from the nearest new cell, so the new cells' placement alone does not
explain it. The wires of the blocked pins' nets are cleared, but each
attempt costs 40 to 50 minutes and the next pin shows only in the third
pass. Two ways are left to try: clearing the nets of every scan input
whose chain the patch touched before the first attempt, or routing all
nets again from the kept guides, which took 20 minutes on a smaller block.

The edit's estimate was not compared with sign-off, because no routed
database exists.
