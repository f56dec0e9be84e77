eco-layout-12: the DF and Identification ECO in the release attempt of 60a1f2b
==============================================================================

The ECO part of the ``make signoff NUM_CORES=8`` of commit ``60a1f2b``
(runs/route-w3-14.rst), on route-w3-14's final database. The ECO's patch now
carries the lookup's new way pick, which takes the per-entry policy match
into the choice of the way to clear.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 10,120 registers take the frozen gates (35,193 gates), 1,475 keep the
       patched synthesis (695 in eco-layout-9)
   * - eco_diff.py
     - 454 gates copied, 102 frozen gates reused
   * - edit
     - 17 buffers swept from the scan paths, 33 new flops whose chain
       successor lies far away behind a buffer beside the flop, 92 new flops
       on 19 leaf buffers of their own, 302 changed nets unrouted
   * - repair on global-route wires
     - 24 repair cells, 11 hold buffers, 2 frozen cells set back; flow
       estimate setup +52.0 ps, hold -56.7 ps
   * - detailed route
     - 85.5 min, 30.7 GB at the peak; threshold swap of 1 cell, flow setup
       +10.0 to +16.0 ps
   * - sign-off (``signoff run signoff/tct_eco.toml --record``)
     - **SIGNOFF FAIL tct_eco**, 25 passed, failed: equiv, rtl, slack,
       clocks
   * - instances added or changed (``make eco-count``)
     - 643 added, 12 removed, 1 resized, 0 moved, 138 reconnected: 794
       changed instances against 1,350 (2% of 67,524), within the limit;
       sign-off's own figures give the same 643, 12, 1 and 0

The failed items::

    FAIL  equiv        5 of 6 items passed, 386 s
            fail registers: 776 of 11688 registers' next states differ from the synthesised
            netlist: u_table.g_way[0].inside_present, u_table.g_way[0].lookup_present,
            u_table.g_way[0].outside_present, u_table.g_way[0].valid[0], ... and 771 more
    FAIL  rtl          5 of 6 items passed, 749 s
            fail registers: 793 of 11871 registers' next states differ from the RTL: ...
            note: 1 registers of the RTL have no partner: u_expect.record_held[410]
    FAIL  slack        34 of 36 items passed, 162 s
            fail hold/func/FF: -0.002725 ns (at least 0), u_stats.g_entry[1].entry_record[347]
            to u_rx.pending_latency[7] (SI); 2 of 24819 endpoints miss
    FAIL  clocks       15 of 16 items passed, 539 s
            fail port_skew/func/SS/core_clk: 0.051182 ns (at most 0.04705),
            u_core_reset_sync.second_stage at 0.391, mean 0.3398; 20 of 878 port registers over

The gate-level runs of the bench (24 of 24, the new ``repeated_key`` test
among them) and the frozen check (ports, pins, pin order, outline, supply
layers) pass. Equivalence fails on the table's registers: the valid flops
and the compare-stage presence flags of every way, which the new pick feeds
through the valid clears. The cause was not traced in this session. The
edit takes its changed registers from the synthesis reuse step, which now
hands 1,475 registers the patched synthesis, and a first thing to check is
whether the registers whose next state differs are among them. The hold
miss is the frozen path that was the worst in route-w3-14 (+0.8 ps there),
made 3.5 ps worse by the ECO. The port skew miss has the frozen block's
cause (runs/route-w3-14.rst).

The own checks that followed in the same make:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset check on the patched copy
     - RESET XCHECK PASS, both bad inputs rejected
   * - synthesis reuse check (``make eco-synth-bad``)
     - **failed to reject its bad input**: ``eco_reuse passed an inverted
       frozen gate``. The check that should stop the reuse of a frozen gate
       whose logic changed let the bad case through, which fits the
       equivalence failure above; not traced further
   * - ``check_targets`` on the ECO
     - fails core_clk skew 100.5 ps (100) and SRAM input hold +6.00 ps
       (13, 37 inputs below) at u_stats.g_macro[1] ``wd_in[93]``; latest
       register 391.0 ps (400), mean 339.8 ps, fast skew 69.8 ps, ctl_clk
       51.6 / 39.2 ps
   * - scan shift on the ECO
     - SCAN SHIFT PASS
   * - hold buffers
     - 6,110 (705 / 2,969 / 2,436), 68,141 placed cells
