route-w3-4: the changed RTL to GDS, and the sign-off run of record
===================================================================

The placement of route-w3-2 (RTL with the setup changes made after freeze,
flow of commit ``f1491ab``), then the clock tree, routing and finish with the
flow of commit ``5e56684``: leaf buffers at their registers, port register
balancing, scan link repeaters and hold repair at 10 ps. 8 threads, in a
clean clone. Sign-off: ``signoff run signoff/tct.toml -D work=... -j 6
--record`` from the repository at the same flow and RTL, and the own checks
with ``make -k views check-targets check-targets-bad scan-shift
scan-shift-bad scan-order-bad reset-xcheck reset-xcheck-bad``. Figures
resting on the SRAMs' typical-only views are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - placement (route-w3-2)
     - 12.5
     - detailed placement WNS -0.66 ps
   * - clock tree and repair
     - 19.0
     - 21 leaf buffers moved, 20 far groups buffered; 8,873 scan inputs
       moved, 495 link repeaters, function check unchanged on 140,070
       inputs; 1,730 hold buffers; setup -6.3 ps, hold +3.7 ps
   * - global route and repair
     - 10
     - no overflow, 25.88% usage, 830,387 um; setup -8.0 ps (2 endpoints);
       52 more hold buffers
   * - detailed route
     - 64.7
     - 20,302 violations after the first pass, 2,843 after the second, 0 at
       the end
   * - total (tree to GDS)
     - about 100
     -

The hold buffer counts in this table are the resizer's log lines, which leave
out part of the HB delay cells. The final database holds 4,668 cells named
``hold*``.

Sign-off
--------

The run ended ``SIGNOFF FAIL``: 24 checks passed, and every failure but two
was a pending row of route-w4-1 under which nothing fails any more (M4
spacing, signal slew, scan port buffers, clock slew, slow-corner port skew).
``signoff/pending`` now holds what fails on this layout.

.. list-table::
   :header-rows: 1

   * - item
     - route-w4-1
     - route-w3-1
     - route-w3-4
   * - setup, slow corner
     - -65.8 ps, 14 endpoints
     - -55.9 ps, 13
     - -32.7 ps, 15 (TNS -0.126 ns)
   * - hold, fast corner
     - -6.9 ps
     - -4.2 ps
     - -1.0 ps, 1 endpoint (+14.1 slow, +8.5 typical)
   * - hold buffers (cells named ``hold*``)
     - 16,145
     - 3,553
     - 4,668
   * - clock slew, typical (60 ps)
     - 80.3 ps
     - 72.4 ps
     - 48.2 ps
   * - port registers from the mean (47.05 ps)
     - 49.9 ps (slow)
     - 51.1 ps (slow)
     - passes slow; 49.3 ps typical, 52.6 ps fast
   * - signal slew, slow (320 ps)
     - 2 pins over
     - 15 pins over
     - none over
   * - router and DRC
     - 2 M4 spacing
     - clean
     - clean (0 violations beyond the stock classes)
   * - placed cells, cell area
     - 73,617, 10,257 um2
     - 61,116, 9,457 um2
     - 64,167, 9,971 um2
   * - power, IR drop (VDD / VSS)
     - 119.5 mW, 2.83%
     - 119.5 mW, 2.83% / 2.46%
     - 119.7 mW, 2.81% / 2.49%
   * - coverage, mutants
     - 99.4 / 98.4%, 96.7%
     - \-
     - 99.8 / 98.9%, 100%

The setup miss is one structure. ``u_gen.current_select[3]`` sits behind the
head clock gate, whose gate_balance delays bring it 62 ps after the
``u_gen.out_clk`` registers it feeds, and it fans out through six buffer
levels (485 ps, from ``place8446`` to ``place8438``) into the transmit data
mux of ``tx_axis_tdata``. All 15 endpoints are transmit data or
``time_sum_held`` bits. Replicating the select register per data slice in
the RTL removes most of the buffer tree; it is not in this run. The one hold
miss is 1.0 ps on a register-to-register path that repair left at +10 ps on
global-route wires.

The port register misses are the transmit registers of route-w3-2 (the
registers that ``tx_axis_tready`` reaches since the setup changes) at the far
end of the tree: within the allowance at the slow corner, 2 and 6 ps over it
at the typical and fast corners. ``scripts/check_targets.tcl`` measured core
skew 115.9 ps slow and 87.9 ps fast (targets 100 and 75 ps) and latest
latencies of 428.0 ps (core_clk) and 407.2 ps (ctl_clk) at the slow corner
(target 400 ps). Utilization 55.1% by the plan's definition, SLVT 5.5% of
64,167 cells, no block metal on the 989 reserved M7 tracks, pins on their
sides and in order. Scan shift passes through all 16 chains (11,030 flops),
the reset check passes, and each own check rejects its bad input.

With the renewed pending list, ``--only slack,clocks,electrical,routing``
ended SIGNOFF PARTIAL with electrical and routing passed and slack and clocks
open. A second whole run with that list was not made.
