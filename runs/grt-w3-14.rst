grt-w3-14: repeaters on the feeds that the late far-register step stretches (trial)
===================================================================================

grt-w3-13's flow (commit ``2aea62f``) with one change in the tree stage:
after the far-register step that follows the port balance, feeds longer
than 60 um get the halfway ``BUFx12`` of the two repeater steps before it
(``repeat_long_feeds clock_late_feed``). From route-w3-10's placement,
rebuilt from committed files, at 8 threads, through the clock tree and
global routing.

The step put four repeaters, one of them halfway along the 177 um feed of
the transmit port leaf at the north-west corner (at 52.4, 201.0 um). The
port balance after it moved 70 registers and took the worst in the
placement estimate from 74.4 to 33.8 ps, with 33 over its 25 ps aim (36.1
ps and 47 in grt-w3-13).

Figures on global routes, as in grt-w3-13:

.. list-table::
   :header-rows: 1

   * - figure, global route
     - grt-w3-12 (repeated)
     - grt-w3-13
     - grt-w3-14
   * - worst port register, slow
     - 32.3 ps
     - 52.5 ps
     - 36.2 ps (``u_core_reset_sync.first_stage``)
   * - worst port register, fast
     - 37.3 ps
     - 55.9 ps
     - 27.1 ps (``u_gen.tx_axis_tlast``)
   * - worst first or last flop of a scan chain, slow / fast
     - 59.9 ps (``u_gen.result_slot[2]``)
     - 44.5 ps (``u_gen.tx_axis_tkeep[31]``, last)
     - 30.5 / 27.0 ps
   * - core_clk latest register, slow
     - 396.9 ps
     - 388.8 ps
     - 395.1 ps
   * - core_clk mean, slow
     - 336.9 ps
     - 336.3 ps
     - 336.6 ps
   * - core_clk skew, slow / fast
     - 78.4 / 59.8 ps
     - 72.8 / 72.6 ps
     - 78.0 / 61.3 ps
   * - ctl_clk latency, slow (mean, skew)
     - 298.6 to 345.1 ps (326.1, 46.5)
     - 297.4 to 345.0 ps (325.9, 47.6)
     - 304.4 to 345.0 ps (326.2, 40.6)
   * - setup, slow
     - -16.0 ps
     - +1.1 ps
     - -11.1 ps
   * - hold, fast
     - +14.2 ps
     - +6.5 ps
     - +14.9 ps
   * - hold buffers (shift / SRAM / functional)
     - 4,940 (715 / 3,113 / 1,112)
     - 5,014 (712 / 3,198 / 1,104)
     - 4,957 (699 / 3,139 / 1,119)

Every port register and chain end lies within 36.2 ps of the mean in this
estimate, which read route-w3-12's sign-off miss within 4.1 ps. The trial
was routed on as route-w3-13.
