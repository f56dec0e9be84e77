eco-trial-2: the ECO's edit on the SLVT tree of route-w3-11
===========================================================

``make eco-src eco-synth eco-edit`` at 4 threads, with route-w3-11's work
folder as the frozen design (its final database and synthesized netlist),
at commit ``3edd6b5``: the patched RTL synthesized, the patch computed and
laid into route-w3-11's database, and the edit's repair on global-route
wires. It ran beside route-w3-12's detailed route, so it stopped before the
ECO's own detailed route, and nothing of it went through sign-off.

The edit ran through on the SLVT tree without a change to the ECO scripts
but the one of ``fd12c67`` (a new leaf buffer takes the master of the leaf
it joins): 523 cells added and 3 dead ones swept (``FLW-0955``), 92 new
flops on 18 leaf buffers of their own (``FLW-0968``), twin feeds beside
the tree buffers above them where no clock gate drives those buffers
(``FLW-0976``, for example beside ``clkbuf_2_1_0_u_table.decide_clk``),
2 resized frozen cells set back (``FLW-0967``) and 59 repair cells
(``FLW-0961``).

.. list-table::
   :header-rows: 1

   * - figure, global route
     - route-w3-11's tree (grt-w3-10)
     - eco-trial-2
   * - core_clk registers
     - 9,995
     - 10,087
   * - core_clk latest register, slow
     - 395.5 ps
     - 395.7 ps (``u_rx.header_sum[9]``)
   * - core_clk skew, slow / fast
     - 75.9 / 64.2 ps
     - 76.0 / 64.2 ps
   * - setup, slow / hold, fast
     - -16.4 / +8.0 ps
     - -16.4 / +8.0 ps
   * - SRAM input hold, fast (worst, inputs below 13 ps)
     - +8.01 ps, 2
     - +8.01 ps, 2
   * - hold buffers (shift / SRAM / functional)
     - 5,081 (740 / 2,928 / 1,413)
     - 5,088 (746 / 2,928 / 1,414)

In the global-route estimate the ECO moves the tree by 0.2 ps. In release
run 1.0 it moved the latest register by 8.9 ps on routed wires (408.8 to
417.7 ps); route-w3-11's routed latest register lies 39 ps below the 400 ps
target. The estimate rests on the global routes in the edit's database, so
the SRAM figures are grt-w3-10's and not those of route-w3-11's routed
wires (+13.49 ps). Not checked: the ECO's detailed route, its sign-off and its
own checks.
