route-w4-1: the frozen RTL to GDS, and a rehearsal sign-off run
===================================================================

``make finish NUM_CORES=8 FLOW_ARGS=SKIP_REPORT_METRICS=1`` from an empty
build folder, RTL of commit ``4394275``, flow of commit ``f253bc4`` (the
clock gates balanced against their own clock's mean; the clock tree step
read that version of ``gate_balance.tcl``). Figures are from the flow's logs,
from OpenSTA on the saved databases (sign-off SDC, one corner at a time) and
from ``signoff run signoff/tct.toml -D work=build/flow -j 4`` on the final
database. Figures resting on the SRAMs' typical-only views are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - placement
     - about 9
     - detailed placement WNS -19.76 ps, TNS -48.24 ps, as in cts-w3-4
   * - clock tree and repair
     - 14.5
     - setup -62.0 ps, hold -22.6 ps (flow report, both corners loaded);
       14,832 hold buffers
   * - global route and repair
     - 15.2
     - no overflow, 23.42% usage, 765,178 um; setup -84.7 ps after repair,
       1,313 more hold buffers
   * - detailed route
     - 72.6
     - 19,148 violations after the first pass, 2,742 after the second, 2
       from the sixth pass on; 0 antenna violations; peak memory 30.1 GB
   * - total to GDS
     - 118
     - design area 25,222 um2 (56%)

The gates' register means after balancing, at the fast corner: 159.5 to
172.8 ps for the 17 ctl_clk gates against a ctl_clk mean of 167.5 ps, and
209.5 to 225.0 ps for the 32 core_clk gates against 219.1 ps.

The two routing violations that stayed are M4 spacing at the lowest
``rd_out[0]`` pin of ``u_table.g_way[1]`` and ``g_way[2]`` (high half):
the pin lies 0.048 um above the macro's lower edge, the abutting macro below
has an M4 obstruction up to that edge, and the technology LEF asks 0.072 um
from wide metal. The router cannot meet it with the macros abutting.

Setup paths after the tree (OpenSTA on ``4_cts.odb``, slow corner)
------------------------------------------------------------------

- ``u_stats.g_entry[*].entry_record[95]``, -61.0 ps: an SRAM read (clock
  at 409 ps, 240 ps access) then 25 levels of compare and add logic to a
  register clocked 52 ps earlier.
- ``u_gen.u_out_gate`` enable, -60.4 ps: ``tx_axis_tready`` (input budget
  376 ps after the mean register clock) through five gates to a clock gate
  whose clock input arrives 230 ps before its registers' clock.
- ``u_sched.cmd_snapshot[351]``, -48.1 ps: a chain of 20 OR2/OR3 gates
  from ``u_stats.g_entry[1].entry_record[192]``, as synthesis left a wide
  reduction.
- ``u_gen.age_counter[38]``, -26.4 ps: ``tx_axis_tready`` into the 40-bit
  age counter's carry chain.

These are in the RTL's structure and in the port budgets; the tree and
repair do not reach them.

Hold buffers and the scan order (trial on ``4_1_tree.odb``)
-----------------------------------------------------------

OpenSTA at the fast corner on the tree as built, placement parasitics,
followed by ``repair_timing -hold -hold_margin 10 -max_buffer_percent 35``:

.. list-table::
   :header-rows: 1

   * - trial
     - hold-miss endpoints before repair
     - cells added by repair
     - worst hold after (ps)
     - design area (um2)
   * - as built
     - 5,103
     - 14,732
     - -22.6
     - 25,101
   * - chains reordered by clock leaf
     - 2,184
     - 8,081
     - +10.0
     - 24,615
   * - reordered, HB delay cells free
     - 2,184
     - 3,813
     - +10.0
     - 24,416

Of the hold-buffer chains of the run, 4,720 ended on scan inputs, 967 on
register data inputs and 890 on SRAM write data. A typical scan miss: the
flop ``u_gen.tx_axis_tdata[250]``, on a leaf at 201.6 ps, feeds the scan
input of ``u_gen.tx_axis_tkeep[9]`` on a leaf at 276.8 ps (-51.4 ps). Both
changes went into run route-w4-2 (commit ``7c19f46``).

Rehearsal sign-off run
----------------------

A first whole ``signoff run`` on this database (31 minutes at ``-j 4``
beside the detailed routing of route-w4-2) ended SIGNOFF FAIL, with no
pending list yet. Its misses:

- structure: three constant outputs and four unread inputs, all fixed by
  the interface; now listed under ``[[allow]]`` with their reasons.
- routing: the two M4 spacing violations above.
- slack: setup -65.8 ps at the slow corner (14 of 21,756 endpoints, -0.48
  ns in all, at ``u_stats.g_entry[1].entry_record[95]``); hold -6.9 ps at
  the fast corner on three scan inputs.
- clocks: the arrival at four port registers of core_clk 49.9 ps from the
  mean (47.05 ps allowed); clock slew up to 80.3 ps at the typical corner
  (60 ps allowed) at 22 register clock pins, the worst behind
  ``clkbuf_4_10__f_u_stats.operation_clk``, a leaf buffer that stands
  about 70 um from its 14 registers.
- electrical: two pins 0.5 ps over the 320 ps slew limit at the slow
  corner; six scan ports meet a flop without a buffer (the flow buffers
  the ports before the chains are stitched).
- record: no ``runs/signoff.csv`` yet.

Passed: lock, placement, size, design, grid, equiv, lvs, crossings,
macros, parasitics, corners, coverage (lines 99.4%, branches 98.4%),
power (119.5 mW, of which 111.9 mW are the SRAMs' stated figures, so an
estimate), bench, ir (2.83% against 3%), exceptions, constrained, sdc,
gatesim, rtl, mutants (96.7%, control 100%), drc (on 95 of 475 windows),
goals.

Sign-off run of record
----------------------

``signoff run signoff/tct.toml -D work=build/flow -j 8 --record`` on the
same database, with the ``[[allow]]`` entries of commit ``4175faa`` and the
rows of ``signoff/pending``, took 16 minutes and ended::

    SIGNOFF OPEN tct (not signed off): 24 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item is on the pending list with its figure and cause:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - routing: rules/Metal_Spacing/M4
     - 2 violations at the way macros' lowest ``rd_out`` pins
   * - slack: setup/func/SS
     - -65.8 ps, 14 of 21,756 endpoints, -0.48 ns in all
   * - slack: hold/func/FF and hold/shift/FF
     - -6.9 ps, 3 scan inputs, -9.0 ps in all
   * - clocks: port_skew/func/SS/core_clk
     - 49.9 ps from the mean (47.05 ps allowed), 4 of 779 port registers
   * - clocks: slew/func/TT and slew/shift/TT
     - 80.3 ps (60 ps allowed), 22 of 10,157 register clock pins
   * - electrical: slew/func/SS and slew/shift/SS
     - 320.5 ps (320 ps allowed), 2 pins
   * - electrical: port_buffers
     - 6 scan ports without a buffer

Figures of the run (``runs/signoff.csv``, written by ``--record``): setup
slack -65.8 ps at the slow corner, +133.2 ps typical, +176.4 ps fast; hold
+4.8 ps slow, +1.7 ps typical, -6.9 ps fast; cell area 10,257 um2, 73,617
placed cells, utilization 56.2%; wire 643,063 um; power 119.5 mW, of which
111.9 mW are the SRAMs' stated figures (estimate); static IR drop 2.83%
(19.8 mV) against 3%, fed at the 256 VSS and 240 VDD bump points of
``signoff/tct.power.toml``; clock latency 378 ps, skew 128 ps; the DRC deck
on 95 of 475 windows with no violation (43,628 markers in 15 rules that
stock blocks break too, not judged); coverage lines 99.4%, branches 98.4%;
mutants 96.7%, control 100%. Setup and power rest on the SRAMs'
typical-only views and are estimates.

The project's own checks on this database (``make views check-targets
check-targets-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad``)
all passed, and each bad input was rejected.
