eco-trial-3: the ECO's edit on route-w3-13's tree
=================================================

``make eco-src eco-synth eco-edit`` at 8 threads, at commit ``59f9993``,
with route-w3-13's work folder as the frozen design (its final database and
synthesized netlist): the patched RTL synthesized, the patch computed and
laid into route-w3-13's database, and the edit's repair on global-route
wires, in about 8 minutes. It stopped before the ECO's own detailed route,
and nothing of it went through sign-off.

The edit ran through without a change to the ECO scripts: 523 cells added
and 3 dead ones swept (``FLW-0955``), 20 buffers swept from the scan paths
(``FLW-0963``), 92 new flops on 19 leaf buffers of their own
(``FLW-0968``), eight twin feeds beside the tree buffers above them
(``FLW-0976``), 2 resized frozen cells set back (``FLW-0967``) and 60
repair cells (``FLW-0961``).

Figures on global routes (``scripts/tree_report.tcl`` one corner a session,
the flow's own port register list and the scan chain ends,
``scripts/hold_count.tcl``), against the frozen tree's at its own global
route:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-14 (frozen)
     - eco-trial-3
   * - core_clk registers
     - 9,995
     - 10,087
   * - core_clk latest register, slow
     - 395.1 ps
     - 395.1 ps
   * - core_clk mean, slow
     - 336.6 ps
     - 336.8 ps
   * - core_clk skew, slow / fast
     - 78.0 / 61.3 ps
     - 78.0 / 61.3 ps
   * - worst port register, slow / fast
     - 36.2 / 27.1 ps
     - 36.0 / 26.9 ps
   * - worst chain end, slow / fast
     - 30.5 / 27.0 ps
     - 30.3 / 26.8 ps
   * - setup, slow
     - -11.1 ps
     - +7.2 ps
   * - hold buffers (shift / SRAM / functional)
     - 4,957 (699 / 3,139 / 1,119)
     - 4,960 (701 / 3,139 / 1,120)

The ECO leaves the tree's latest register, skew and port registers where
the frozen tree has them in this estimate; its 92 new flops lie inside
the frozen spread. Its setup figure is read on the edit's global routes
over the frozen block's routed wires, after its own repair, and is not
comparable with the frozen block's before its detailed route. The ECO's
detailed route, its sign-off and ``check_targets`` on it are still to run,
as part of a release run.
