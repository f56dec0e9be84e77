eco-layout-8: the DF and Identification ECO in the release run
==============================================================

The ECO part of the release ``make signoff`` (route-w3-9), at commit
``9438a01``, on route-w3-9's final database, which is route-w3-8's: the
patched copy, its synthesis with the frozen gates handed to unchanged
registers, ``eco_layout.tcl``, one detailed route with every signal net
routed again from its kept global route, ``eco_names.tcl`` and the final
stages, sign-off, views and the own checks, all inside the one make. The
synthesis and edit ran beside the frozen sign-off, the route beside the
frozen own checks, and the views beside the ECO's sign-off.

Changes against eco-layout-7 (``ced0dd3``): the edit shares the new flops
out to the scan chains by exact quotas, so each core_clk chain takes 6 or
7 of the 92 (eco-layout-7 gave chain 5 one), and names the scan link
buffers' output nets apart from the buffers; ``make signoff`` runs
``check_targets`` and the scan shift simulation on the ECO's layout too.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 10,379 registers take the frozen gates (40,111 gates), 695 keep the
       patched synthesis, as in eco-layout-7
   * - eco_diff.py
     - 431 gates copied, 87 frozen gates reused, as in eco-layout-7
   * - edit (about 1.5 minutes)
     - 523 cells added, 3 dead cells and 8 scan path buffers swept; the 92
       new flops on chains 0 to 13, 7 each on 0, 1, 3 and 9 to 13 and 6
       each on the others; 27 of them lie more than 10 um from their scan
       neighbour (up to 164.5 um) and get a buffer beside it; 92 new flops
       on 18 leaf buffers of their own; 288 changed nets unrouted
   * - repair on global-route wires
     - 73 repair cells, 2 frozen cells set back; flow estimate setup
       +69.2 ps, hold -41.5 ps on an untouched frozen path, as in
       eco-layout-7
   * - detailed route, attempt 1
     - wires of 65,003 signal nets destroyed, 1,592 clock nets keep theirs;
       22,284, 2,447 and 1,757 violations after the first three passes, 0
       after the seventh; no DRT-1231; 88 minutes at 8 threads with antenna
       repair and the threshold swap, 30.6 GB at the peak; no antenna
       violation
   * - repair and threshold swap
     - 10 hold buffers added in all (5,357 ``hold*`` cells against the
       frozen 5,347); 5 cells to SLVT, flow setup +7.3 to +10.4 ps
   * - eco-final (``eco_names.tcl``)
     - 0 nets named as a cell (the scan link nets now have names of their
       own)
   * - sign-off (``signoff run signoff/tct_eco.toml --record``)
     - **SIGNOFF FAIL tct_eco**, 28 passed, failed: electrical (slew at the
       slow corner in both modes, 8 pins over 320 ps, worst 327.7 ps)
   * - cell count (``make eco-count``)
     - 639 added, 5 resized, 11 removed: 655 in all, against 1,312 (2% of
       the frozen final DEF's 65,637 cells); the own count agrees
   * - views, reset check and synthesis reuse check
     - built; pass, each rejecting its bad input
   * - ``check_targets`` on the ECO
     - fails core_clk skew 105.5 ps (100) and insertion delay 418.0 ps
       (400) at the slow corner; the rest passes (fast skew 72.0 ps, ctl_clk
       42.0 / 32.1 ps, pin order, M7 tracks, SLVT share)
   * - scan shift on the ECO
     - SCAN SHIFT PASS: chains 0 to 13 hold 720 or 721 flops, 14 and 15
       hold 540, and every chain shifts its pattern through with 0 wrong
       and 0 unknown bits

The failed sign-off
-------------------

The 8 pins lie on the output net of one new flop.
``u_table.decide_dont_fragment`` joined chain 2 after
``u_sched.cmd_snapshot[362]``, 82.4 um away (in eco-layout-7 it joined
chain 8, 60.9 um from its neighbour). The edit buffers the way in, beside
the neighbour, but the way back went from the new flop's own QN to its
chain successor ``u_sched.cmd_snapshot[361]/SI``, about as far, on the
same net as six new gates of its logic (``eco_414`` to ``eco_428``). After detailed routing
that net read 324.4 ps at the driver and 327.7 ps at the far scan input,
against 320 ps. The repair on global-route wires had seen 271.3 ps (the
flow's global-route estimate, reloaded), inside its 10% margin, so it left
the net alone. eco-layout-7's worst slew was 310.5 ps.

The fix, ``6a039ec``, is in the edit and was not routed in this session:
after every new flop is on its chain, each new flop whose chain successor
lies more than 10 um away gets a BUFx2 beside it that drives the way back
(35 flops on route-w3-8's database). On that database the edit's global
route then reads 92.8 ps on the flop's QN instead of 271.3 ps, the edit's
chains pass the scan shift simulation, and the cell count grows by the 35
buffers less the 7 link buffers that the edit now sweeps: earlier links
left 7 scan link buffers without a load in eco-layout-8 (5 in
eco-layout-7), which sign-off did not flag and which the edit now removes.

``--record`` wrote this run's figures to ``runs/signoff.csv``; since the
run failed, the committed file keeps eco-layout-7's ``tct_eco`` rows.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-w3-9 (frozen)
     - eco-layout-8
   * - setup, slow / typical / fast
     - +11.9 / +144.6 / +188.2 ps
     - +10.4 / +146.9 / +185.6 ps (slow: ``u_stats.queue_head`` to an SRAM
       write-data input)
   * - hold, fast / typical / slow
     - +0.1 / +5.6 / +6.9 ps
     - +0.4 / +5.3 / +6.6 ps (typical and slow:
       ``u_gen.frame_template[417]/SI``)
   * - shift mode setup
     - +4.98 ns
     - +4.98 ns
   * - port registers from the mean
     - 45.3 ps
     - 46.1 ps, within 47.05 ps
   * - clock slew, typical
     - 47.0 ps
     - 48.4 ps
   * - cells after synthesis / placed
     - 56,113 / 65,623
     - 60,091 / 66,251
   * - wire length
     - 713,169 um
     - 726,505 um
   * - IR drop VDD / VSS
     - 2.81% / 2.50%
     - 2.82% / 2.50%
   * - power (typical, estimate)
     - 119.7 mW
     - 119.7 mW
   * - DRC, LVS
     - 0 beyond the stock classes (44,464 stock markers); pass
     - 0 beyond the stock classes (44,184 stock markers); pass
   * - frozen ports, pins, order, outline, supply layers
     - \-
     - 0 changes each

The ECO's layout picture is ``runs/eco-layout-8-routed.png`` (macros,
cells and signal wires, without the power grid).
