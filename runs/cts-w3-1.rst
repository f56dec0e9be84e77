cts-w3-1: first clock tree on the place-w3-2 database
=====================================================

The clock tree step (``make orfs-do-cts``) ran three times on a copy of the
place-w3-2 database with eight threads, ``BUFx12`` tree buffers and clock
wires estimated on M5. ``pre_cts.tcl`` took the 14 SRAM clock pins off
``core_clk`` before the tree, and ``post_cts.tcl`` connected each one
straight to the nearest register leaf net afterwards, matched ``ctl_clk`` to
the core mean, read the SDC again and repaired setup and hold.

The first attempt was stopped in the repair. Its worst endpoints were all
scan enables of clock gates and flops::

    0* | ... | -279.895 | -7876.9 | -154782.1 | 4876 | u_gen.g_slot\[0\].u_slot_gate.u_icg/SE

The flow runs with ``scan_en`` free, so it had to reach 10,000 pins within
one ``core_clk`` cycle from a 470 ps input delay, while the clock gates sit
near the root and are clocked about 150 ps before the mean. No test needs
that, because ``scan_en`` changes only with the clocks stopped or shifting
at 10 ns. The flow's constraints now give it six cycles for setup. The
second attempt wrote that multicycle without ``-end``, so the hold check on
``ctl_clk`` flops fell several ``core_clk`` cycles early (hold WNS -4,441 ps
at ``u_ctl.snapshot[3][1]/SE``), and was stopped as well. With ``-end``
multipliers for each capture clock, the third attempt finished::

    post_cts: ctl_clk mean register latency 75.8 ps ahead of core_clk
    ...
    post_cts: ctl_clk mean register latency -7.1 ps ahead of core_clk
    [INFO RSZ-0032] Inserted 1053 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -13.60
    worst slack min -68.37

Five buffers at the ``ctl_clk`` root brought its mean register latency from
76 ps ahead of the core mean to 7 ps behind it. Read at the fast corner
with the sign-off SDC, 167 hold endpoints were left, the worst at the
template SRAM write data (-68.4 ps). The path report showed the cause in the
clock, not the data: all four template SRAMs hung on one leaf buffer 52 um
away, 117 fF of load, so the SRAM clock pins saw a 169 ps slew and arrived
73 ps after that leaf. The 50 ps hold time of the typical-only SRAM view (an
estimate) then came on top.

Global routing of this database (``grt-w3-1``, same folder) finished with no
overflow and 22.7% of the routing resources in use (M2 25%, M3 38%, M7 6%).
Its repair was stopped once the next run had the better tree.

.. list-table::
   :header-rows: 1

   * - figure (flow's own report)
     - place-w3-2
     - cts-w3-1
   * - setup WNS, slow (ps)
     - -36.6
     - -13.6
   * - hold WNS, fast (ps)
     - -11.8 (ideal clocks)
     - -68.4
   * - hold buffers
     - 0
     - 1,053
   * - ``ctl_clk`` mean less ``core_clk`` mean, slow (ps)
     - \-
     - +7.1
