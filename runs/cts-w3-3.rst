cts-w3-3: the frozen RTL through placement and two clock tree attempts
======================================================================

``make finish`` from a clean build folder with seven threads, on the RTL of
commit ``211b897`` (the RTL freeze) with the flow of ``d28718a``. Synthesis
gave 54,074 cells and the outline script the frozen core::

    [INFO FLW-0910] tct outline: 3 ways, cells 8536 um2 (scan), macros 14747 um2,
                    core 185.598 x 241.920 um, utilization 51.9%

Placement met the placement figure by a wide margin, since ``scan_en`` no
longer drags the placer and the repair::

    worst slack max -1.16
    tns max -3.14

The clock tree then failed twice, and the run was stopped.

The first attempt hung the SRAM clocks on buffers at their pins, fed from the
net above the nearest leaf, as in cts-w3-2. Hold repair began at -85.2 ps
(TNS -87.1 ns, 7,364 endpoints, almost all template SRAM write data) and
stopped at the resizer's buffer limit::

    [INFO RSZ-0032] Inserted 12966 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The second attempt fed each SRAM buffer from the input of the branch buffer
above its nearest leaf and placed it beside that branch. Hold at the
template write data got worse (-126.9 ps at the start of repair), so a long
wire on the buffer's output is slower than one on its input, and the change
was taken back. The setup repair of this attempt also showed a new path::

    final | ... | -70.307 | -5031.7 | -70.3 | 1 | u_gen.u_out_gate.u_icg/ENA

The reset had been ORed into the enable of the output clock gate so that
``tx_axis_tlast`` and ``tx_axis_tkeep`` leave reset known, which puts the
whole reset tree in front of a clock gate that is clocked early. Those two
outputs now have their own ungated flops with a synchronous reset and the
gate enable is ``load_beat`` alone again (the first change after the RTL
freeze, with this run as its reason).

Left open for the next run: the template SRAM clocks arrive about 45 ps
after their neighbouring flops at the fast corner, and their 50 ps input
hold time (typical-only view, an estimate) then needs several buffers on
each of 512 write-data pins. The feed point of each SRAM clock buffer has
to be chosen by its arrival, not only by distance.

.. list-table::
   :header-rows: 1

   * - figure (flow's own report)
     - place-w3-2 (placed)
     - cts-w3-3 (placed)
     - cts-w3-3, first tree attempt
   * - setup WNS, slow (ps)
     - -36.6
     - -1.2
     - \-
   * - hold WNS, fast, before repair (ps)
     - \-
     - \-
     - -85.2
   * - hold buffers
     - \-
     - \-
     - 12,966 (limit reached)
