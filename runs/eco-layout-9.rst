eco-layout-9: the DF and Identification ECO in release run 1.0
==============================================================

The ECO part of release run 1.0: one ``make signoff`` at commit
``3e92d9c`` in a clean worktree from an empty build folder, 8 threads, on
route-w3-10's final database (the frozen block's database of record, equal
to route-w3-9's and route-w3-8's). The patched copy, its synthesis with the
frozen gates handed to unchanged registers, ``eco_layout.tcl``, one detailed
route with every signal net routed again from its kept global route,
``eco_names.tcl`` and the final stages, sign-off, views and the own checks
all ran inside the one make. The synthesis and edit ran beside the frozen
sign-off, the route beside the frozen own checks, and the views beside the
ECO's sign-off.

Changes against eco-layout-8 (``6a039ec``): each new flop whose chain
successor lies more than 10 um away gets a BUFx2 beside it that drives the
way back, and scan link buffers that later links leave without a load are
swept.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 10,379 registers take the frozen gates (40,111 gates), 695 keep the
       patched synthesis, as in eco-layout-8
   * - eco_diff.py
     - 431 gates copied, 87 frozen gates reused
   * - edit
     - 523 cells added, 3 dead cells swept; 15 buffers swept from the scan
       paths (8 in eco-layout-8, the 7 more being link buffers left without
       a load); 35 new flops whose chain successor lies over 10 um away
       behind a buffer beside the flop; 92 new flops on 18 leaf buffers of
       their own; 288 changed nets unrouted
   * - repair on global-route wires
     - 66 repair cells (73 in eco-layout-8), 16 hold buffers, 2 frozen
       cells set back; flow estimate setup +69.2 ps, hold -41.5 ps on an
       untouched frozen path, as in eco-layout-8
   * - detailed route
     - wires of 65,003 signal nets destroyed, 1,592 clock nets keep theirs;
       22,087, 2,480, 1,580, 20, 5, 5 and 0 violations pass by pass; no
       DRT-1231; 83.3 min of detailed routing, 96.7 min for the stage with
       antenna repair (0 net and 0 pin violations) and the threshold swap,
       30.0 GB at the peak
   * - threshold swap
     - 1 cell to SLVT, flow setup +9.3 to +12.9 ps; 5,357 ``hold*`` cells
       against the frozen 5,347
   * - eco-final (``eco_names.tcl``)
     - 0 nets named as a cell
   * - sign-off (``signoff run signoff/tct_eco.toml --record``)
     - **SIGNOFF PASS tct_eco, 29 passed**, the locked limits found and
       compared
   * - cell count (``make eco-count``)
     - 660 added, 1 resized, 11 removed: 672 in all, against 1,312 (2% of
       the frozen final DEF's 65,637 cells); the own count agrees
   * - views, reset check and synthesis reuse check
     - built; pass, each rejecting its bad input
   * - ``check_targets`` on the ECO
     - fails core_clk skew 104.8 ps (100) and insertion delay 417.7 ps
       (400) at the slow corner; the rest passes (fast skew 73.0 ps, ctl_clk
       42.3 / 32.2 ps, pin order, M7 tracks, SLVT share)
   * - scan shift on the ECO
     - SCAN SHIFT PASS: chains 0, 2 and 4 to 8 hold 720 flops, 1, 3 and 9
       to 13 hold 721, 14 and 15 hold 540, and every chain shifts its
       pattern through with 0 wrong and 0 unknown bits

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - route-w3-10 (frozen)
     - eco-layout-9
   * - setup, slow / typical / fast
     - +11.9 / +144.6 / +188.2 ps
     - +12.4 / +146.4 / +189.9 ps (slow: ``tx_axis_tready`` to
       ``u_gen.tx_axis_tkeep[17]``)
   * - hold, fast / typical / slow
     - +0.1 / +5.6 / +6.9 ps
     - +0.02 / +5.3 / +6.4 ps (fast: ``u_stats.g_entry[1].entry_record[284]``
       to an SRAM write-data input of ``u_stats.g_macro[0]``, a frozen path)
   * - shift mode setup
     - +4.98 ns
     - +4.98 ns
   * - worst signal slew, slow
     - 306.2 ps
     - 309.2 ps (``u_ctl.g_stage[7].u_gate.u_icg/ENA``, a frozen net);
       eco-layout-8's 327.7 ps net is gone
   * - port registers from the mean
     - 45.3 ps
     - 46.0 ps, within 47.05 ps
   * - clock slew, typical
     - 47.0 ps
     - 47.5 ps
   * - cells after synthesis
     - 56,113
     - 60,091
   * - wire length
     - 713,169 um
     - 726,674 um
   * - IR drop VDD / VSS
     - 2.81% / 2.50%
     - 2.82% / 2.50%
   * - power (typical, estimate)
     - 119.7 mW
     - 119.7 mW
   * - DRC, LVS
     - 0 beyond the stock classes (44,464 stock markers); pass
     - 0 beyond the stock classes (44,216 stock markers); pass
   * - frozen ports, pins, order, outline, supply layers
     - \-
     - 0 changes each

Hold at the fast corner is met by 0.02 ps, on a frozen path into an SRAM
write-data input (the frozen block's own worst path, +0.1 ps there). It is
a pass with no margin: a chip that times the block with its neighbours, or
SRAM views other than the typical-only ones, may read a miss there
(signoff/pending lists no row for it, since sign-off passes; the README
lists it as open).

The ECO's layout picture is ``runs/eco-layout-9-routed.png`` (macros,
cells and signal wires, without the power grid).
