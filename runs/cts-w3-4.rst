cts-w3-4 to cts-w3-6: the clock gates' balance on the frozen RTL
===================================================================

Three runs on one placement: ``make finish`` with eight threads from an empty
build folder, RTL of commit ``4394275`` (the frozen RTL with the one change
after the freeze), then the clock tree step again after each change to its
hooks. The figures below are from the flow's logs and from OpenSTA on the
saved databases with the sign-off SDC, one corner loaded at a time and
placement parasitics. Figures resting on the SRAMs' typical-only views are
estimates.

Placement (shared by the three runs)
------------------------------------

Detailed placement, slow corner, ideal clocks::

    worst slack max -19.76
    tns max -48.24
    Design area 23231 um^2 52% utilization.

The picture ``cts-w3-4-placed.png`` shows this placement (macros green,
cells grey, no power grid).

cts-w3-4: the flow's tree, failed
---------------------------------

Hold repair ran into the resizer's buffer limit::

    [INFO RSZ-0046] Found 7349 endpoints with hold violations.
    final |       0 |   12958 |  ... | -71.588 | -2047.913 | u_stats.operation_write$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The tree was saved ahead of repair (``4_1_tree.odb``) and read at the fast
corner: 4,991 hold misses, worst -87.7 ps, TNS -62.8 ns; 2,703 at scan
inputs, 1,151 at register data inputs and the rest at SRAM write data. The
worst path runs from a register at 199 ps to one behind the
``u_stats.u_operation_gate`` clock gate at 310 ps. The builder had put two
delay buffers ahead of that gate and then built a three-level subtree behind
it: it balances a gate's clock input as if the gate were a register. Over
the 49 gates, the mean early arrival of the registers behind each gate lay
between 145 and 261 ps, against a core mean of 219 ps.

cts-w3-5: ``-no_insertion_delay``, failed
-----------------------------------------

With ``-balance_levels`` (the release reports it obsolete and it changed
nothing) and then ``-no_insertion_delay`` in ``CTS_ARGS``, the core mean
rose to 244 ps, the SRAM clocks came 30 to 80 ps before it, and hold repair
began with 6,501 misses and again stopped at the buffer limit (12,995). The
flag was taken out.

cts-w3-6: gates balanced after the tree, passed
-----------------------------------------------

``flow/scripts/gate_balance.tcl``, run in ``post_cts.tcl`` after the SRAM
clocks are hung on the tree, takes each gate's clock one level up the tree
while its registers' mean is more than 10 ps late, and puts delay buffers
ahead of it while the mean is more than 10 ps early. Tried first on the tree
of cts-w3-4, it took the worst hold miss from -87.7 to -44.6 ps and the hold
TNS from -62.8 to -49.6 ns before repair. In the run, the gates' register
means came to between 209 and 225 ps at the fast corner. Hold repair, with
the cap raised to 35% of the instances, then ended within the margin::

    [INFO RSZ-0046] Found 7494 endpoints with hold violations.
    final |       0 |   14398 |  ... |    +4.4% | -22.573 | -115.810 | u_gen.tx_axis_tkeep[9]$_SDFFE_PN1P_/SI
    [INFO RSZ-0032] Inserted 14398 hold buffers.

OpenSTA on ``4_cts.odb``, functional mode (``scan_en`` at 0), one corner at
a time:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - slow
     - -61.0
     - -1,165.9
     - -19.2
     - -19.6
   * - fast
     - 125.6
     - 0.0
     - -22.6
     - -112.1

The worst setup paths end at ``u_stats.g_entry[*].entry_record[95]`` and
at the enable of ``u_gen.u_out_gate``, whose clock input is taken at 174 ps
at the slow corner while the registers that launch its enable are clocked at
up to 396 ps. The flow's skew report gives 249 ps for core_clk and 196 ps
for ctl_clk at the slow corner.

Open after these runs:

- The gates are balanced against the core_clk mean, the ctl_clk gates too,
  and the ctl_clk root delay is added after that; the ctl_clk gates should
  be balanced against their own clock's mean after its root delay.
- 14,398 hold buffers, most of them on scan inputs (one flop's
  clock-to-output behind the previous one, with the skew left inside each
  gate's group) and on SRAM write data. Ordering the chains by clock
  arrival, or freeing the platform's delay cells for hold repair, would
  take fewer.
- The clock gates' enables at the slow corner, where a gate's clock input
  is early by construction.
- The run went on to global routing (route-w3-2), whose flow log gives no
  overflow (23.42% usage, 764,965 um of wire), setup repair ending at
  -82.3 ps (flow's report, both corners loaded) and 1,805 more hold buffers
  to the 10 ps margin. Detailed routing was started and not finished before
  this record was written; no figure of it exists.
