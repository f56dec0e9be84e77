grt-w3-1: far clock groups by location, and global-route repair with margins
============================================================================

A trial of the clock tree and global route stages (``do-cts do-5_1_grt``, 6
threads) on the placement of route-w3-5, whose synthesis and placement
inputs are unchanged since. It judged three fixes for the misses that
route-w3-5 left at sign-off, before the run of record route-w3-6 was
started with them. Figures are the flow's own, at both corners in one
session with global-route parasitics, so they are estimates of what
sign-off will read.

Causes
------

The one clock pin over 60 ps in route-w3-5 (67.6 ps at the typical corner,
``u_rx.age_high_borrowed[0]``) hung on a far-group buffer,
``clock_far_1810655``. The far-group step gave each leaf net one buffer at
the centroid of all its registers more than 30 um away. Four of them lay
east of the leaf and one 110 um west of it, so the buffer stood between
them and drove a 115 um wire to the lone register. With placement
parasitics that pin read 94.8 ps.

The signal slew misses were all loads of ``net9454``, 86 reset fan-out
loads of one ``BUFx10`` (``place9456``). The buffer's own output edge was
89 ps at the slow corner, and the loads 30 um down the net read 329 to 356
ps, so the wire's resistance made the slew. Repair on global-route wires
had judged it inside its 10% margin.

The setup miss (-8.6 ps) is a ``ctl_clk`` to ``core_clk`` command read path
whose three ``HB4xp67`` hold cells were placed after the tree. Repair after
global routing took setup to +0.05 ps, and the stage's own report after
legalization and the incremental route already read -5.0 ps.

Changes
-------

- ``post_cts.tcl``: far registers are grouped within 20 um of the farthest
  one, as the leaf clusters are, and each group gets its own ``BUFx12``
  (37 groups against 32).
- ``pre_global_route.tcl``: a fanout limit of 64 loads and 20% slew margin
  for repair after global routing, and 15 ps of setup margin. Hold repair
  does not take a path below the setup margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - route-w3-5
     - grt-w3-1
   * - clock pins over 60 ps, typical corner, placement parasitics after the tree
     - 1 (94.8 ps)
     - 0
   * - slew and fanout repair after global routing
     - 36 slew, 1 capacitance; 58 buffers in 35 nets
     - 60 slew, 37 fanout; 617 buffers in 87 nets
   * - worst slew slack at the end of the stage
     - 10.0 ps
     - 37.9 ps
   * - setup repair (endpoints, result)
     - 114 below 0 ps, +0.05 ps
     - 698 below 15 ps, +15.01 ps
   * - hold repair (endpoints, hold cells, result)
     - 973, 213, +15.0 ps
     - 1,068, 6, -0.03 ps (RSZ-0064 at ``u_stats.g_macro[0]`` write data)
   * - stage report: setup, hold
     - -5.01 ps (9 endpoints), +3.33 ps
     - +2.68 ps (0), +0.53 ps
   * - global-route wire length
     - 839,053 um
     - 834,328 um

The tree stage ended as in route-w3-5 (setup -5.59 ps and hold -34.61 ps
before global routing), since the far groups do not touch the critical
paths.

The setup margin leaves the hold repair on the SRAM write data of
``u_stats`` with no room. Those pins have both windows narrow, so hold
there ended at +0.53 ps in the stage report. A second, hold-only repair
with the setup margin at zero was tried as a hook after the stage. It took
hold to +11.2 ps with one more hold cell, but setup fell from +2.68 to
-8.79 ps after legalization and the incremental route, so the hook was
dropped. The path behind the -8.79 ps was not read.

Not checked: the trial stopped at global routing, so routed slew, setup
and hold are left to route-w3-6. The trial ran at 6 threads and the run of
record at 8, so their trees need not be identical.
