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

What-ifs on the latest registers
--------------------------------

``scripts/latency_whatif.tcl`` then edited route-w3-8's routed database in
memory, with its extracted parasitics, one corner a session, and measured
the core_clk latency as ``check_targets`` does. Nothing was written back
and no timing repair ran, so the slacks show what each edit alone does.

.. list-table::
   :header-rows: 1

   * - edit
     - latest, slow
     - above 400 ps
     - setup, slow
     - hold, fast
   * - none (route-w3-8 as signed off)
     - 408.8 ps
     - 64
     - +11.9 ps
     - +0.1 ps
   * - the delay buffer ahead of the ``u_rx.frame_clk`` and
       ``u_gen.sum_clk`` gates bypassed
     - 405.6 ps
     - 60
     - -9.6 ps
     - -2.4 ps
   * - ``clkbuf_3_4_0_core_clk_regs`` sized from BUFx12 to BUFx16f
     - 408.8 ps
     - 20
     - +3.0 ps
     - +0.1 ps
   * - both
     - 405.6 ps
     - 16
     - -9.6 ps
     - -2.4 ps
   * - the leaf buffer of every register above 400 ps takes its input one
       level higher (12 leaves)
     - 398.6 ps
     - 0
     - +3.6 ps
     - -43.8 ps (fast skew 85.5 ps)
   * - the leaf buffer of every register above 400 ps, and its driver,
       sized from BUFx12 to BUFx16f (20 cells)
     - 400.1 ps
     - 1
     - +11.9 ps
     - +0.1 ps

Bypassing the gates' delay buffers takes their registers earlier (29.0 ps
of buffer delay on the traced path of ``u_rx.header_sum[9]``), but the way-2
valid registers then lead at 405.4 ps. The larger branch buffer
brings those registers below 400 ps, and the gated registers then lead
again. With both edits 16 registers remain above 400 ps, spread over other
branches (``u_rx.event_mac_error`` at 405.6 ps, seven
``u_sched.aging_timeout`` bits at 404 ps, eight ``u_stats.g_word[*]``
registers), at 9.6 ps of setup and 2.4 ps of fast hold lost. Taking the
late leaves one level up overshoots: one BUFx12 stage is some 35 ps at the
slow corner, where those registers were 1 to 9 ps late, so they become the
earliest at the fast corner (176.5 ps), the fast skew exceeds the plan's
75 ps and fast hold loses 43.9 ps. Sizing the late leaves and their drivers
up to BUFx16f comes within 0.1 ps of the target with setup and hold as
they were; BUFx24 did less (408.9 ps, 50 registers above 400 ps), since its
larger input loads the level above. On the routed database that edit
cannot be made, because the larger cells do not fit the routed footprints,
so it was tried as a rule in the tree stage (grt-w3-3), where it chose
other cells and made the tree worse. The target needs a tree built with a
smaller latency spread at the slow corner (about 49 ps from the mean to
the latest register now, 40 ps allowed at a 360 ps mean), which is a new
frozen layout with its timing repair and hold buffers, not run here.
