cts-w3-2: SRAM clocks on buffers of their own
=============================================

Same input and settings as cts-w3-1, with one change in ``post_cts.tcl``:
each SRAM clock pin now gets a ``BUFx12`` of its own, placed 3 um from the
pin on the channel side and fed from the net that drives the nearest leaf
buffer. The SRAM then sees about the latency of that leaf, and the long
wire to the macro no longer loads a leaf. The run used four threads::

    post_cts: u_gen.g_template\[0\].u_template.u_macro clk buffered from clknet_4_14__leaf_core_clk_regs, ...
    [INFO RSZ-0032] Inserted 2484 hold buffers.
    worst slack max -1.20
    worst slack min -24.52

Read afterwards at each corner with the sign-off SDC and placement
parasitics, one setup endpoint is left (-1.2 ps, statistics record into the
command snapshot) and 63 hold endpoints, led by the ``ctl_clk`` staging
words into the template SRAM write data (-24.5 ps, 44 endpoints) and the
statistics queue into the receive-state SRAMs (-19.5 ps). The hold repair
stopped at the margin on these without saying why. Register latency at the
slow corner is about 350 ps for both clocks.

.. list-table::
   :header-rows: 1

   * - figure (flow's own report)
     - cts-w3-1
     - cts-w3-2
   * - setup WNS, slow (ps)
     - -13.6
     - -1.2
   * - hold WNS, fast (ps)
     - -68.4
     - -24.5
   * - hold buffers
     - 1,053
     - 2,484

The database went on to global and detailed routing as the first full pass
(run route-w3-1).
