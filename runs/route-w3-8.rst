route-w3-8: the frozen block again from an empty build folder, on a new machine
===============================================================================

The machine was replaced before this run, and with it the build folder of
route-w3-7. This run is one ``make signoff`` in a clean worktree from an
empty build folder, 8 threads. It started at commit ``59a3d9a``, whose
frozen flow is that of route-w3-7 (the commits since change only the ECO's
scripts, documents and records). While its detailed route ran, the worktree
moved to ``ff39c77``, which changes only the order of the sign-off part of
the ``make signoff`` recipe (parts that share no files run side by side)
and documents. When the first make's final stage had ended and its
sign-off run had started, that make was stopped, and ``make signoff`` was
started again at ``ff39c77`` in the same folder, so that the new recipe
ran. The flow found every stage up to date except the GDS merge, which it
ran again from the same final DEF (11 s).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and floorplan
     - 4.5 min
     - 56,113 cells after synthesis
   * - placement
     - 18.3 min
     -
   * - clock tree
     - 20.0 min
     -
   * - global route
     - 22.7 min
     - setup -24.7 ps (flow estimate), as in route-w3-7
   * - detailed route
     - 67.9 min
     - 62.9 min to 0 violations, 29.3 GB at the peak; then 19 cells to SLVT,
       flow setup -23.3 to +12.4 ps, as in route-w3-7
   * - fill, final report and GDS
     - 5.1 min
     -
   * - sign-off (``signoff run signoff/tct.toml --record``)
     - 11.5 min
     - **SIGNOFF PASS tct, 28 passed**, the locked limits found and compared

The run reproduces route-w3-7 exactly: ``--record`` wrote the same 16
figures to ``runs/signoff.csv`` (the file is unchanged), and every
sign-off figure of the report equals route-w3-7's (setup +11.9 ps slow,
hold +0.1 ps fast, port registers within 45.3 ps, clock slew 47.0 ps,
65,623 cells placed, 713,169 um of wire, IR drop 2.81%). The README's table
therefore stands for both runs, and the layout picture of route-w3-7 is
this run's too.

The own checks, run beside the ECO's detailed route: the views, scan shift
through the 16 chains, the scan order check and the reset checks passed,
and each check rejected its bad input. ``check_targets`` failed on one
target, as in route-w3-7: the core_clk insertion delay at the slow corner,
408.8 ps against the plan's 400 ps.

The latest registers
--------------------

A trace of the routed database with its extracted parasitics at the slow
corner (the register latency as ``check_targets`` takes it) found 64
core_clk registers above 400 ps, of two kinds:

- Registers behind the clock gates of ``u_rx.frame_clk`` and
  ``u_gen.sum_clk`` (``u_rx.header_sum[9]``, ``u_rx.event_mac_error``,
  ``u_gen.sum_slot[*]``). Each gate's input carries delay buffers from the
  tree builder and from ``gate_balance.tcl``, which put the mean of the
  gate's registers at the core mean at the fast corner, and below the gate
  come a root buffer, a second level and the leaf or far-group buffers.
  At the slow corner the deepest of these registers end 45 to 49 ps above
  the core mean.
- The valid registers of table way 2 (``u_table.g_way[2].valid[*]``, 34 of
  the 40 latest). Their branch buffer ``clkbuf_3_4_0_core_clk_regs`` also
  drives port leaf buffers up to 200 um away on the west edge and three
  SRAM clock feeds 107 to 156 um away: 14 loads and 83 fF in the global
  route's estimate, with a 99 ps slew. The two tree buffers below it start
  late, and so do their registers.

Neither was changed in this run, since any change to the tree means a new
frozen layout. The fixes that the trace points to: the port leaves and the
SRAM clock feeds on that branch take a buffer of their own near the branch
point, so that the tree net sees one nearby load; and the gates' delay is
balanced against the slow corner's latest register as well as the fast
corner's mean.
