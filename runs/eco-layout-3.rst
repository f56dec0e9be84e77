eco-layout-3: the DF and Identification ECO on route-w3-5
==========================================================

``make eco-src eco-synth`` (patched copy of the RTL of commit ``7783dab``),
then ``make eco-layout FROZEN_DB=.../route-w3-5/6_final.odb`` with
``eco_layout.tcl`` of commit ``7be067e``, 8 threads. The frozen database is
route-w3-5's database of record. A first attempt on route-w3-5's routed
database stopped in the edit stage with DPL-0033: the repair had sized the
frozen register ``u_gen.g_slot[3].header[453]`` up, and the legalizer, which
keeps frozen cells locked, found it overlapping a neighbour. Frozen cells
that repair sizes to another footprint are now set back. A second attempt
was stopped by this machine's memory guard while a sign-off run ran beside
it. In this run the detailed route was held stopped while the frozen
sign-off ran, and went on after it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - eco_diff.py
     - 1 changed register input (``u_table.result_match``), 92 new
       registers, 431 gates copied, 87 frozen gates reused
   * - edit
     - 523 cells added, 3 dead cells and 6 scan path buffers swept, 281
       changed nets unrouted
   * - repair on global-route wires
     - 37 repair cells (19 slew buffers, 13 hold buffers), 5 resized frozen
       cells set back; flow estimate setup -24.6 ps before repair and +25.0 ps
       after; hold -41.5 ps in the same estimate at
       ``u_rx.in_time[23]``, a frozen path that the repair may not touch
       (route-w3-5's own sign-off has +4.5 ps of hold; the path was not
       traced)
   * - detailed route
     - wires of 2,175 nets beside new cells cleared; 8,748 violations after
       the first pass

The first detailed route stopped at the start of its third pass with
DRT-1231 on ``u_sched.receive_record[305]/SI``, a frozen scan input beside
the new cells, as ``eco_route.tcl`` allows for: the wires of that pin's nets
were cleared and the route started again (attempt 2, 9,642 violations after
its first pass). That second route was still running when the session's
runs were stopped, so this layout has no final database, GDS, sign-off,
cell count or views. The edit stage with the set-back of resized frozen
cells passed, which eco-layout-1 and eco-layout-2 had not needed.
