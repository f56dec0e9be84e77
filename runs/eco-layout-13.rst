eco-layout-13: the DF and Identification ECO in the release attempt of b4d08fd
==============================================================================

The ECO part of the ``make signoff NUM_CORES=8`` of commit ``b4d08fd``
(runs/route-w3-15.rst), on route-w3-15's final database. The layout edit now
moves the frozen way pick's readers of the registered digest flags onto the
patched ``u_table.digest_equal`` (``eco/tct_eco.cuts``, doc/eco_layout.rst),
and the ECO's route puts delay cells on hold misses below 0.5 ps.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 10,120 registers take the frozen gates (35,193 gates), 1,475 keep the
       patched synthesis, as in eco-layout-12
   * - eco_diff.py
     - 0 changed register inputs, 92 new registers, 8 reader pins cut over
       to the patched digest flag behind 6 inverters; 441 gates copied, 80
       frozen gates reused
   * - edit
     - 533 cells added, 15 buffers swept from the scan paths, 30 new flops
       whose chain successor lies far away behind a buffer beside the flop,
       92 new flops on 19 leaf buffers of their own, 271 changed nets
       unrouted
   * - repair on global-route wires
     - 22 repair cells (8 hold buffers), 4 frozen cells set back; flow
       estimate setup +52.0 ps, hold -52.1 ps
   * - detailed route
     - 79.7 min, 30.6 GB at the peak, 22,631 violations after the first pass
       and 0 after the eighth; no antenna violation
   * - threshold swap
     - 6 cells to SLVT, flow setup -0.9 to -0.2 ps (the write-data path
       behind route-w3-15's delay cell, whose cells the hold floor of the
       swap keeps)
   * - delay cells
     - 1, at ``u_stats.g_macro[1]`` ``wd_in[50]`` (-0.2 ps in the flow's
       terms, the plan's margin), and a second detailed route
   * - sign-off (``signoff run signoff/tct_eco.toml --record``)
     - **SIGNOFF FAIL tct_eco**, 28 passed, failed: slack
   * - instances added or changed (``make eco-count``)
     - 627 added, 6 removed, 6 resized, 0 moved, 129 reconnected: 768
       changed instances against 1,351 (2% of 67,583), within the limit;
       sign-off's own figures give the same 627, 6, 6 and 0

The one failed item::

    FAIL  slack        35 of 36 items passed, 137 s
            fail setup/func/SS: -0.000269 ns (at least 0), u_stats.g_entry[1].entry_record[96]$_DFF_P_/QN
            to u_stats.g_macro[2].u_sram.u_macro/wd_in[127]; 1 of 24821 endpoints miss, by 0.000269 ns in all

It is the frozen path that misses in route-w3-15 (-0.5 ps there), behind
the frozen block's delay cell. Equivalence with the synthesis and with the
RTL passes, so the cut at the digest flags gives the patched way pick.
Clocks pass (port registers 32.7 / 26.9 / 27.5 ps from the mean at the slow,
typical and fast corners), and so do hold (+3.1 ps fast), the gate-level runs (24 of 24), the frozen check,
DRC, LVS and IR drop (2.85%).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - eco-layout-12
     - eco-layout-13
   * - setup, slow / typical / fast
     - 0 ps
     - +16.0 ps slow
     - **-0.3** / +132.5 / +173.9 ps
   * - hold, slow / typical / fast
     - 0 ps
     - **-2.7** ps fast
     - +26.3 / +13.3 / +3.1 ps
   * - shift mode setup, hold
     - 0 ps
     - hold -2.7 ps
     - +4.61 ns, +3.1 ps
   * - core_clk port registers from the mean, slow
     - 47.05 ps
     - **51.2** ps
     - 32.7 ps
   * - placed cells, cell area, utilization
     - \-
     - 68,141 placed
     - 68,190, 10,561.3 um2, 56.9%
   * - IR drop, power on the workload
     - 3%
     - \-
     - 2.85%, 121.0 mW (estimate)

Before the layout ran, sign-off's ``equiv`` and ``rtl`` were run alone on
the edited database at global route (``--only equiv,rtl``, with the pending
rows of eco-layout-12 still in place): both passed every register, in 32 s
and 296 s, and failed only on those rows, since nothing failed under them.

The own checks that followed in the same make:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset check on the patched copy
     - RESET XCHECK PASS, both bad inputs rejected
   * - synthesis reuse check (``make eco-synth-bad``)
     - rejects the inverted frozen gate, which ``tests/cases/eco_reuse_bad.py``
       now finds by its net (the sed of eco-layout-12 named a gate that the
       new synthesis had renamed, so that case ran on an unchanged netlist)
   * - ``check_targets`` on the ECO
     - TARGETS PASS: core_clk latest register 388.9 ps (400), skew 99.3 ps
       (100) slow and 64.8 ps (75) fast, ctl_clk 377.4 ps and 50.0 ps;
       SRAM input hold +14.26 ps (13) at ``u_stats.g_macro[2]``
       ``wd_in[104]``, an estimate on the typical-only SRAM views
   * - scan shift on the ECO
     - SCAN SHIFT PASS (chains of 757 to 759 flops on 0 to 13, 540 on 14 and 15)
   * - hold buffers
     - 6,108 (704 / 2,968 / 2,436), 68,190 placed cells, and the frozen block's 59 delay cells with the ECO's one

Not done
--------

The setup miss is the frozen block's, and main's fix for it (``558f83c``)
has not been laid out. The sign-off ran with ``--record`` as the make does,
and its figures were not copied into ``runs/signoff.csv``, which keeps
release 1.0's.
