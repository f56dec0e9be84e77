eco-layout-10: the ECO with twin clock feeds and its edit in name order
=======================================================================

The DF and Identification ECO laid again into route-w3-10's final database
(release run 1.0), with the two changes of 07139c1 to
``flow/scripts/eco_layout.tcl``: every set of nets in name order
(runs/eco-repeat-1.rst), and the new flops' leaf buffers hung on a twin of
their feed's driver. ``make eco-src eco-synth eco-edit eco-route`` ran at 8
threads from the main checkout into a work folder of its own. No
``signoff run`` was made on it, because eco-layout-11 needed the machine's
detailed route slot straight after it. The figures below are from the own
checks and from single-corner sessions of ``scripts/tree_report.tcl`` with the
final SPEF and the sign-off SDC (functional mode only).

The edit put six twins in (``FLW-0976``), beside ``clock_feed_1010698``,
``clock_feed_1110699``, ``clkbuf_2_3_0_u_rx.pending_clk``,
``clkbuf_2_0_0_u_rx.pending_clk``, ``clkbuf_2_0_0_u_table.decide_clk`` and
``clkbuf_2_1_0_u_table.decide_clk``. The roots of ``u_rx.frame_clk`` and
``u_rx.second_clk`` are fed by their gates and kept the new leaf buffers on
their own nets. The detailed route ended with 0 violations after 86 min at a
peak of 30.2 GB, and the threshold swap found nothing to swap (setup +10.3
ps in its session).

.. list-table::
   :header-rows: 1

   * - figure
     - eco-layout-9 (sign-off)
     - eco-layout-10
   * - setup, slow
     - +12.4 ps
     - +10.3 ps
   * - hold, fast
     - +0.02 ps
     - +0.2 ps (SRAM inputs +0.15 ps)
   * - core_clk skew, slow / fast
     - 104.8 / 72.9 ps
     - 104.8 / 72.8 ps
   * - core_clk latest register, slow
     - 417.7 ps
     - 417.5 ps
   * - hold buffers (shift / SRAM / functional)
     - \-
     - 5,357 (805 / 3,173 / 1,379)
   * - cells changed against the frozen block
     - 672
     - 677 (666 added, 11 removed), limit 1,312
   * - wire
     - 726,674 um
     - 726,879 um

The twins took 0.2 ps off the latest register. The latest register is
still ``u_rx.header_sum[9]`` below the ``u_rx.frame_clk`` gate, which the
twin rule leaves alone, so the ECO's insertion delay (417.5 ps) and skew
(104.8 ps) at the slow corner stay missed, and so does the SRAM input
margin (+0.15 ps against 13 ps, 11 inputs below). ``check_targets`` failed
on those three. Not run on this layout: sign-off, the views other than
the pin order file, the scan shift simulation and the reset check.
