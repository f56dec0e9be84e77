grt-w3-2: far register groups fed from above their leaf, judged at global route
================================================================================

Trial of ``post_cts.tcl`` at commit ``4fb643a`` on route-w3-6's placement
(``3_place.odb``, bit-identical to the run of record), tree and global route
only, 8 threads. A far register group more than 60 um from its leaf buffer
now takes the leaf buffer's input instead of its output, so it no longer
sits two stages behind the leaf's other registers. Eight of the 37 far
groups were moved up.

The clock arrivals below come from the global-route database, reloaded
with the flow's routing layers and estimated on its global routes. The
reload gave the stage's own worst setup slack on both databases (+2.69
against +2.68 ps, and -24.69 ps), so it was taken as a fair reading.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - route-w3-6 at global route
     - grt-w3-2
   * - ``u_rx.age_high_borrowed[0]`` clock arrival
     - 486.5 ps
     - 445.3 ps
   * - mean of all register clock arrivals
     - 417.0 ps
     - 418.4 ps
   * - that register after the mean
     - 69.5 ps
     - 26.9 ps
   * - worst setup slack after repair
     - +2.68 ps
     - -24.69 ps (16 endpoints, TNS -245 ps)
   * - hold buffers, tree stage / global route stage
     - 6 at global route
     - 93 / 17
   * - stage time, tree / global route
     - 16.1 / 19.9 min
     - 19.7 / 26.5 min

The port register that missed its skew budget in route-w3-6 moves to within
27 ps of the mean in this estimate. Setup got worse elsewhere. The worst
path is the core reset fan-out, from ``u_core_reset_sync.second_stage`` to
``u_sched.stream_enable[241]``, through a chain of ten ``load_slew``
buffers (``BUFx2``, five to seven loads each) that the global-route repair
strung behind one another, with the launching leaf at the end of a 72 ps
wire. Route-w3-6 carries chains of the same kind (462 ``load_slew`` buffers
in its netlist), so the change of the tree moved the repair's result rather
than adding the path. The chain was not repaired here. The threshold swap
after detailed routing (commit ``9a7d568``) is the step meant to take such
paths back above zero, and the change went into the next clean run with it.
