grt-w3-7: SRAM hold margin in the repair after global routing (trial)
=====================================================================

The release 1.0 tree (route-w3-10's own ``4_cts.odb``) routed globally
again, at 8 threads, with one change: the repair after global routing gave
the SRAM clock pins 21 ps of hold uncertainty instead of the constraints'
8 ps (the setting of 70ceae7), so that its 15 ps margin would leave the plan's 13 ps SRAM input
margin after detailed routing (route-w3-10 lost 15 ps there).

.. list-table::
   :header-rows: 1

   * - figure, global route (sign-off SDC)
     - route-w3-10
     - grt-w3-7
   * - hold, fast
     - +0.4 ps
     - -16.9 ps
   * - setup, slow
     - -24.7 ps
     - -22.0 ps
   * - hold buffers (shift / SRAM / functional)
     - 5,347 (799 / 3,173 / 1,375)
     - 5,648 (790 / 3,537 / 1,321)

The repair stopped short (``RSZ-0064``, unable to repair all hold checks
within margin) and left ``wd_in[122]`` of ``u_gen.g_template[0]`` at
-16.9 ps, with the 8 ps of the sign-off constraints, where route-w3-10's
repair had met every pin. That SRAM's clock comes 50 to 80 ps after the
core mean behind a port leaf's delay buffer (grt-w3-5), so its inputs need
the most delay, and the added margin pushed them past what the repair would
insert inside its setup margin. It also took 364 more SRAM buffers. The
trial failed, and the uncertainty is out of the flow again. The margin
needs that SRAM's clock at the mean first. Not checked: not routed, no
sign-off.
