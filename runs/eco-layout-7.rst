eco-layout-7: the DF and Identification ECO on route-w3-8, signed off
====================================================================

The ECO part of route-w3-8's ``make signoff`` (worktree at ``ff39c77``),
on route-w3-8's final database: the patched copy, its synthesis with the
frozen gates handed to unchanged registers, ``eco_layout.tcl``, and one
detailed route with every signal net routed again from its kept global
route. The synthesis and edit ran beside the frozen sign-off, and the
route beside the frozen own checks. The run's ECO sign-off then failed on
a fault of the edit's names (below). The fix, ``flow/scripts/eco_names.tcl``
at ``10e6f47``, is a stage of its own after the route, so ``make
eco-final`` ran it on the routed database with the flow's final stages,
and ``make signoff-eco`` and ``make eco-views`` ran again by hand, side by
side, as the recipe runs them.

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
   * - edit (about 1 minute)
     - 523 cells added, 3 dead cells and 9 scan path buffers swept; 26 of
       the 92 new flops lie more than 10 um from their scan neighbour (up
       to 168.0 um) and get a buffer beside it; 92 new flops on 18 leaf
       buffers of their own; 290 changed nets unrouted
   * - repair on global-route wires
     - 53 buffers on 11 nets, 6 cells resized, 16 hold buffers, 2 frozen
       cells set back; flow estimate setup +69.2 ps, hold -41.5 ps on an
       untouched frozen path
   * - detailed route, attempt 1
     - wires of 65,000 signal nets destroyed, 1,592 clock nets keep theirs;
       22,159, 2,512 and 1,644 violations after the first three passes, 0
       after the seventh; no DRT-1231; 78 minutes at 8 threads, 30.0 GB at
       the peak; no antenna violation
   * - threshold swap
     - 2 cells to SLVT, flow setup +7.2 to +10.2 ps; flow hold estimate
       -11.0 ps on a new scan input
   * - sign-off in make signoff
     - SIGNOFF FAIL: Yosys could not read the final netlist ("Cannot add
       cell eco_scan16887 because a signal with the same name was already
       created"), so equiv, rtl, structure, crossings, frozen, gatesim,
       power, ir and the cell count could not run; 19 nets had partial
       parasitics; hold -10.8 ps fast on
       ``u_table.g_way[0].decide_digest_equal[4]/SI``
   * - eco-final (``eco_names.tcl``)
     - 24 nets that shared a cell's name renamed; no wire or cell changed
   * - sign-off again (``signoff run signoff/tct_eco.toml --record``)
     - **SIGNOFF PASS tct_eco, 29 passed**, the locked limits found and
       compared

The cause of the failed sign-off: ``insert_buffer`` names the scan link
buffer ``eco_scanN`` and its output net ``eco_scanN`` too. The hold miss
on that scan input came from the same fault, since the timer dropped part
of the link's 97.8 um of wire; with the names apart, hold passes there.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-w3-8 (frozen)
     - eco-layout-7
   * - setup, slow / typical / fast
     - +11.9 / +144.6 / +188.2 ps
     - +10.0 / +146.6 / +190.3 ps (slow: ``tx_axis_tready`` to
       ``u_gen.tx_axis_tkeep[17]``)
   * - hold, fast / typical / slow
     - +0.1 / +5.6 / +6.9 ps
     - +0.1 / +4.5 / +5.3 ps (fast: the same SRAM write-data input as the
       frozen block's; typical and slow: a frozen scan input,
       ``u_gen.frame_template[417]/SI``)
   * - shift mode setup
     - +4.98 ns
     - +4.98 ns
   * - port registers from the mean, slow / typical / fast
     - 45.3 / 39.7 ps
     - 45.9 / 39.2 / 42.4 ps, all 875 within 47.05 ps
   * - clock slew, typical
     - 47.0 ps
     - 48.9 ps
   * - signal slew, slow; load
     - 306.2 ps; 17.6 fF
     - 310.5 ps; 17.1 fF
   * - cells after synthesis / placed
     - 56,113 / 65,623
     - 60,091 / 66,247
   * - cells added, resized, removed
     - \-
     - 636, 2, 12: 650 in all, against 1,310 (2% of route-w3-6's 65,506 cells); the own count
       agrees
   * - wire length
     - 713,169 um
     - 726,834 um
   * - IR drop VDD / VSS
     - 2.81% / 2.50%
     - 2.82% / 2.50%
   * - power (typical, estimate)
     - 119.7 mW
     - 119.7 mW
   * - DRC, LVS
     - 0 beyond the stock classes (44,464 stock markers); pass
     - 0 beyond the stock classes (44,180 stock markers); pass
   * - frozen ports, pins, order, outline, supply layers
     - \-
     - 0 changes each

The function checks of the patched copy (bench, coverage, mutants) pass
inside this sign-off, and ``make eco-reset-xcheck``, its bad input and
``make eco-synth-bad`` passed in route-w3-8's ``make signoff``. ``make
eco-views`` wrote the ECO's views (GDS, abstract LEF, Liberty at three
corners, netlist, SPEF at three corners, both SDCs, pin order) from the
renamed database.

Hold at the fast corner keeps +0.1 ps on the frozen block's SRAM
write-data input, which the patch did not touch.

``signoff run --release`` then passed on both levels' databases (``tct``
29 checks, ``tct_eco`` 30, with the figures of ``runs/signoff.csv``
compared).

Two own checks of the frozen block were run by hand on the ECO's final
database after sign-off; ``make signoff`` does not run them on the ECO:

- ``make check-targets`` (with the frozen floorplan's database linked
  beside the ECO's, since the ECO variant has none): utilization 55.6%,
  SLVT 5.0% (3,324 cells), the M7 tracks and pin order pass, and two plan
  targets fail at the slow corner: core_clk skew 104.5 ps (100 ps) and the
  latest register 417.4 ps (400 ps), against 97.6 and 408.8 ps in the
  frozen block. The latest registers are again those below the clock gates
  of ``u_rx.frame_clk`` and ``u_gen.sum_clk`` (``u_rx.header_sum[9]``,
  ``u_gen.sum_slot[*]``, now with ``u_rx.lookup_digest[*]`` and
  ``u_rx.pending_*``). Why they moved later by 8.6 ps was not traced.
- ``make scan-shift``: FAIL on its share rule. The edit puts each new flop
  on the chain of its nearest neighbour, so chain 5 holds 715 flops and the
  other core_clk chains 720 or 721, where the rule allows 4 flops from the
  even share (720.5). With a structural fault the script does not simulate,
  so the ECO's chains were not shift-simulated. Every chain is under the
  specification's 1,000 flops.
