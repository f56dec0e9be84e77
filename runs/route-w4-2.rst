route-w4-2 and route-w4-3: scan order by clock leaf; function broken, found by sign-off
=========================================================================================

route-w4-2
----------

``make finish NUM_CORES=8 FLOW_WORK=build/flow2 FLOW_ARGS=SKIP_REPORT_METRICS=1``,
RTL of commit ``4394275``, flow of commit ``7c19f46``: route-w4-1's flow
plus the scan chains reordered by clock leaf after the tree
(``scan_order.tcl``) and the HB delay cells free for hold repair. Detailed
routing was held stopped for 29 minutes while route-w4-1 routed (memory).

.. list-table::
   :header-rows: 1

   * - step
     - route-w4-1
     - route-w4-2
   * - synthesis buffers removed before placement
     - 3,633
     - 3,627 (synthesis now maps its buffers to HB1xp67)
   * - detailed placement WNS / TNS (ps)
     - -19.8 / -48.2
     - -34.8 / -160.3
   * - clock tree: hold buffers, setup WNS, hold WNS (ps)
     - 14,832, -62.0, -22.6
     - 1,687, -46.1, +9.1
   * - global route: overflow, usage, wire
     - 0, 23.42%, 765,178 um
     - 0, 24.94%, 800,329 um
   * - global route: setup after repair, hold buffers
     - -84.7 ps, 1,313
     - -58.6 ps, 284
   * - detailed route: violations after pass 1, 2, end
     - 19,148, 2,742, 2
     - 18,356, 2,757, 2 (the same M4 spacing)
   * - design area
     - 25,222 um2
     - 24,455 um2

The scan reorder did what the trial on route-w4-1's tree promised for hold.
A whole ``signoff run`` on its GDS (``-j 4``, stopped after 17 minutes once
the cause was clear) then failed:

- equiv: 57 of 10,157 registers' next states and 4 of 1,498 SRAM inputs
  differ from the synthesized netlist (``u_ctl.s_axil_rdata[11]``,
  ``u_expect.insert_entry[57]``, ``u_stats.g_macro[1].u_sram.u_macro/addr_in[4]``
  and more);
- power, ir: the workload fails on the final netlist (a wrong transmit
  timestamp at cycle 14,532);
- setup -54.2 ps (98 endpoints), hold -4.7 ps (2), slew up to 375.6 ps at
  58 pins, port skew 66.2 ps, clock slew 72.9 ps, 4 scan ports without a
  buffer, and the two M4 spacing violations.

Cause: at the end of each chain, ``scan_order.tcl`` moved the input of the
first buffer on the path from the old last flop to ``scan_out`` over to the
new last flop. Repair had made such buffers (``wire*``, ahead of a
``load_slew*`` buffer) drive functional loads as well, which then took the
wrong flop's output. In 10 of the 16 chains of this run's placement that
buffer also fed other logic. A second fault, found while testing the fix: a
net left with the port's name after the port is moved is written by
``write_verilog`` as the port itself.

Fix (commit ``5928b12``): each ``scan_out`` gets a buffer of its own from the
new last flop, the old path stays, a net left with the port's name is
renamed, and the reorder checks that every input pin but the scan inputs,
and every output port but ``scan_out``, keeps its logical driver through
buffers, else it stops the flow (FLW-0927; ``make scan-order-bad`` shows it
failing on a moved D input). On route-w4-1's saved tree: the route-w4-2
version changed 22 of 134,967 functional inputs, the fixed one none, and
``scripts/scan_shift.py`` passes on all 16 chains of the reordered
database. The fixed flow has not been routed.

route-w4-3
----------

``make finish NUM_CORES=8 FLOW_WORK=build/flow4`` at commit ``bcffb7b``
(route-w4-2's flow plus 0.48 um gaps in the table columns, scan port
buffers and 10% slew and capacitance margins), started before the
equivalence failure was seen. It reached the clock tree (1,627 hold
buffers, setup -51.9 ps, hold +9.8 ps, flow report) and global routing, and
was stopped in detailed routing: its placement showed the same fault (the
buffer feeding chain 11's port path also drove ``_90519_``), so its netlist
would have been wrong too. No figure of it beyond the clock tree is used.
