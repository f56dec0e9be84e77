grt-w3-3: late leaves sized up, judged at global route
======================================================

Trial of ``post_cts.tcl`` on route-w3-8's placement (``3_place.odb`` of the
run of record, copied), tree and global route only, 4 threads, at commit
``bcff84f`` with one step added, which did not land. After the port
balance, every core_clk register more than 36 ps above the slow corner's
mean (placement parasitics) had its leaf buffer, and the buffer driving
that leaf, swapped from BUFx12 to BUFx16f. The rule came from the what-if
of runs/route-w3-8.rst, where the same swaps chosen at 400 ps on the
routed database (20 cells) took the latest register from 408.8 to
400.1 ps with setup and fast hold as before.

In the tree stage the rule found 140 registers above 414.2 ps (mean
378.2 ps) and swapped 32 buffers, and the stage's latest register moved
only from 440.5 to 439.6 ps. The figures below come from the global-route
databases, reloaded with the flow's routing layers and estimated on their
global routes (the same reading for both).

.. list-table::
   :header-rows: 1

   * - figure
     - route-w3-8 at global route
     - grt-w3-3
   * - core_clk latency, slow corner
     - 345.9 to 455.0 ps, mean 392.5 ps
     - 343.4 to 457.7 ps, mean 388.8 ps
   * - latest register after the mean, slow
     - 62.5 ps
     - 68.9 ps
   * - registers more than 40 ps after the mean, slow
     - 117
     - 107
   * - core_clk skew, fast corner
     - 83.7 ps
     - 108.4 ps
   * - latest register after the mean, fast
     - 56.0 ps
     - 80.8 ps (``u_gen.tx_axis_tkeep[16]``, a port register)
   * - worst setup / hold, reloaded
     - -24.7 ps slow / +0.4 ps fast
     - -5.5 ps slow / -0.5 ps fast
   * - hold buffers at global route
     - 5,347
     - 5,383

The trial is worse where it matters: the fast corner's skew grew by
24.7 ps, and a port register lands 80.8 ps after the mean, against the
47.05 ps that sign-off allows. Its clock path shows why. The rule chose the
branch buffer ``clkbuf_3_4_0_core_clk_regs`` and the port leaf buffers on
its net, about 200 um away on the west edge (``clkbuf_leaf_51`` and its
neighbours), because with placement parasitics those leaves read late. The
larger cells put more input load at the far end of the 105 fF branch net,
and ``clkbuf_leaf_51`` took 151.2 ps at the fast corner. On the routed
database the what-if chose other cells, since the routed parasitics rank
the registers differently, so the rule does not carry over from the
routed database to the tree stage. No detailed route was started.

What this leaves for a next tree: the far port leaves on that branch need
a buffer of their own near the branch point, so that the branch net stops
carrying a 200 um wire; sizing cells at the far end of that wire makes it
worse.
