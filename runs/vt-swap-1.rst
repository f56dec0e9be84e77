vt-swap-1: threshold swap on route-w3-6's routed database
==========================================================

Trial of ``vt_swap.tcl`` on route-w3-6's ``5_2_route.odb``, 4 threads. The
first version extracted the wires in the loading session and read setup
+69.2 ps and hold -46.3 ps: ``extract_parasitics`` alone did not annotate
the timer, and the figures were those of placement estimates. Writing the
extracted parasitics to SPEF and reading them back, as the final report
does, gave the final report's and sign-off's slack.

.. list-table::
   :header-rows: 1

   * - figure, flow's slow and fast corners
     - before
     - after
   * - worst setup slack
     - -6.4 ps
     - +6.0 ps
   * - worst hold slack
     - +2.2 ps
     - +2.2 ps
   * - cells swapped to SLVT
     -
     - 1

The one swap is on the SRAM write-data path of the run of record
(``u_ctl.g_stage[1].value[26]`` to ``u_gen.u_state.u_macro/wd_in[26]``).
The next path, ``u_ctl.g_stage[0].value[30]`` to
``u_stats.rxs_cmd_rdata[382]`` at +6.0 ps, offered no swap that kept 10 ps
of hold at the swapped cell, so the search stopped short of its 10 ps aim.
The second version, which the flow uses, finds the swaps in a session of
its own on a copy of the database and applies them in the routing session,
because extraction there had dropped router patches in route-w3-5. Its run
on the same database swapped the same cell with the same result. Sign-off
was not run on the swapped database; the figures are the flow's.
