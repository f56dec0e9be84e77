route-w3-7: far groups fed from above their leaf and the threshold swap, one clean make signoff
==============================================================================================

One ``make signoff`` in a clean worktree from an empty build folder, 8
threads. It started at commit ``77b64a3``. Before its detailed route ended,
the worktree moved to ``93eba06`` and then ``e2d221e``: the threshold swap
had shown three faults on eco-layout-5's database, and the fixed swap had
to be the one that the route stage sourced. Those commits change only the
swap scripts, the ECO's scripts and synthesis recipe, the pending list and
documents, so every stage before the route read the same files in both
(placement bit-identical to route-w3-6, tree and global route identical to
trial grt-w3-2). The pending list still held route-w3-6's rows when the
run's own sign-off ran, and that run ended SIGNOFF FAIL only because three
of them no longer matched anything ("remove the row"). The rows were
removed and ``signoff run signoff/tct.toml --record`` ran again on the same
database (below).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 16.5 min
     - bit-identical to route-w3-6
   * - clock tree
     - 16.5 min
     - 8 of 37 far groups fed from above their leaf; 93 hold buffers
   * - global route
     - 21.8 min
     - setup -24.7 ps, 16 endpoints (flow estimate), the core reset chain of grt-w3-2
   * - detailed route
     - 71.6 min
     - 0 violations, 29.0 GB at the peak; then 19 cells to SLVT, flow setup -23.3 to +12.4 ps
   * - final report
     - 5.1 min
     -

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-w3-6
     - route-w3-7
   * - setup, slow corner
     - -6.4 ps, 1 endpoint
     - +11.9 ps (``tx_axis_tready`` to ``u_gen.port_stalled``)
   * - setup, typical and fast
     - +136.3, +170.7 ps
     - +144.6, +188.2 ps
   * - hold, fast corner
     - +6.5 ps
     - +0.1 ps (``u_stats.g_entry[1].entry_record[284]`` to SRAM ``wd_in[29]``)
   * - hold, typical and slow
     - +12.1, +14.9 ps
     - +5.6, +6.9 ps
   * - shift mode setup
     - +4.97 ns
     - +4.98 ns
   * - port registers from the mean, slow / typical
     - 65.5 / 48.9 ps at 1 register
     - 45.3 / 39.7 ps, all within 47.05 ps
   * - clock slew, typical
     - 51.8 ps
     - 47.0 ps
   * - core_clk skew / latest register, slow (own check)
     - 120.5 / 434.2 ps
     - 97.6 / 408.8 ps (mean 360.2)
   * - cells placed / hold buffers
     - 65,506 / 5,212
     - 65,623 / 5,347
   * - SLVT
     - 5.0% (3,299)
     - 5.0% (3,278)
   * - utilization, final
     - 55.4%
     - 55.4%
   * - wire length
     - 713,565 um
     - 713,169 um
   * - IR drop VDD / VSS
     - 2.81% / 2.48%
     - 2.81% / 2.50%
   * - power (typical, estimate)
     - 119.7 mW
     - 119.7 mW

The far-group feed took the late port register ``u_rx.age_high_borrowed[0]``
back inside its budget, and the latest register of the core tree moved
from 434.2 to 408.8 ps. The global-route repair then left a reset fan-out
chain at -24.7 ps, which the routed wires kept at -23.3 ps, and 19 swaps to
SLVT on the routed wires took setup to +11.9 ps at sign-off. Each swap
kept at least 10 ps of hold slack at its cell's output in the flow's
estimate. The worst hold path is an SRAM write-data input at the fast
corner at +0.1 ps, which is met with no margin. The flow's own fast-corner estimate read -4.5 ps there
before and after the swaps, so the swaps did not cause it.

The own checks: the views, scan shift through 16 chains (713 or 714 flops
on the 14 core chains, 540 on the two control chains), the scan order check
and the reset checks passed, and each rejected its bad input.
``check_targets`` failed on one target, the core_clk insertion delay at the
slow corner (408.8 against 400 ps). The latest registers' feeds were not
traced.
