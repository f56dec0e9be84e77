route-w3-1: the frozen RTL with the scan reorder, to GDS
=========================================================

``make finish NUM_CORES=8 FLOW_ARGS=SKIP_REPORT_METRICS=1`` from an empty
build folder, in a clean clone at commit ``4f89030`` (RTL as frozen, flow
with the scan chains reordered by clock leaf and the function check of
``5928b12``, the 0.48 um gaps between stacked way macros, the scan port
buffers and the 10% slew and capacitance margins). The clock tree steps of
cts-w3-7 to cts-w3-9 came later and are not in this run. A whole
``signoff run signoff/tct.toml -D work=... -j 6`` was then made in the same
clone (its pending list was route-w4-1's). Figures resting on the SRAMs'
typical-only views are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - placement
     - 8.5
     - detailed placement WNS -34.5 ps, TNS -0.106 ns
   * - clock tree and repair
     - 12.8
     - 8,105 scan inputs moved, function check unchanged on 134,967 inputs;
       1,626 hold buffers (14,832 in route-w4-1); setup -55.2 ps, hold +9.8 ps
   * - global route and repair
     - 9.2
     - no overflow, 24.64% usage, 790,946 um; setup -66.6 ps after repair;
       252 more hold buffers
   * - detailed route
     - 59.9
     - 19,032 violations after the first pass, 2,651 after the second, 0 at
       the end; peak 28.5 GB
   * - total to GDS
     - 96.5
     -

Sign-off
--------

``SIGNOFF FAIL``: 23 passed; failed routing, slack, electrical and record;
clocks open. The failures, with their causes:

.. list-table::
   :header-rows: 1

   * - item
     - route-w4-1
     - route-w3-1
   * - M4 spacing at the way macros
     - 2
     - 0 (the gaps work; the pending row must go)
   * - hold buffers placed (cells named ``hold*``; first given as 1,878 from the log)
     - 16,145
     - 3,553
   * - placed cells, cell area
     - 73,617, 10,257 um2
     - 61,116, 9,457 um2 (54.4% with the macros)
   * - setup, slow corner
     - -65.8 ps
     - -55.9 ps, 13 endpoints, the SRAM read into ``entry_record`` (frozen RTL)
   * - hold, fast / slow / typical
     - -6.9 / +4.8 / +1.7 ps
     - -4.2 / -4.2 / -1.1 ps, 1 or 2 scan inputs each
   * - slew, slow corner (320 ps)
     - 2 pins, 320.5 ps
     - 15 pins, up to 358.3 ps
   * - clock slew, typical corner (60 ps)
     - 80.3 ps, 22 pins
     - 72.4 ps, 36 pins
   * - port registers from the core_clk mean (47.05 ps)
     - 49.9 ps, 4 registers
     - 51.1 ps, 18 registers (``u_gen.age_counter[27]``, early)
   * - scan ports without a buffer
     - 6
     - 0
   * - DRC deck
     - clean on 95 windows
     - clean (0 markers beyond the stock classes)
   * - power, IR drop
     - 119.5 mW, 2.83%
     - 119.5 mW (111.9 mW the SRAMs' stated figures), 2.83%

The 15 slew pins are all on scan links or on the functional loads of a flop
whose QN also drives a long scan link: the reorder joins neighbours in
arrival order, and some of them stand 60 to 150 um apart (125 links over
40 um). Global routing's repair saw them within its 10% margin on estimated
wires. Commit ``ab16dcf`` puts a BUFx2 every 40 um on such links inside
``scan_order.tcl``. The hold misses are a scan input's first flop, which the
reorder places on the latest leaf, and two shift links; hold repair now keeps
20 ps instead of 10. The record check failed because area and wire length
moved away from ``runs/signoff.csv``, which only a ``--record`` run renews.
The setup, clock slew and port register items are addressed by the merged
RTL changes and the clock tree steps, which this run did not carry.
