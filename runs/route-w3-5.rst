route-w3-5: the slot select copies, long clock feeds and routed-wire repair, to GDS
===================================================================================

``make signoff`` in a clean clone with an empty build folder, 8 threads,
started at commit ``7783dab``: the RTL with the slot select register copied
per field slice (``2f06e35``), repeaters on long feeds to leaf buffers and
15 ps of hold margin after global routing (``565a271``), and a repair stage
on the routed wires in the final report. Synthesis to detailed routing ran
once from that commit. The final report then ran five times on the same
``6_1_fill.odb`` as that stage was corrected and then dropped (commits
``7d5d700``, ``734a59c``, ``ebc8b81``, ``74232ae`` and ``28136c5``). The
database of record comes from a sixth final report and GDS merge on a copy
of that ``6_1_fill.odb`` in a folder of its own, at commit ``8fb9268``,
whose final report has no hook but the layer resistances, as in
route-w3-4; nothing before the final report reads that hook. Sign-off ran
from the main checkout (so the locked limits were compared), and the own
checks on the same database.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis
     - 1.8
     - 56,127 cells
   * - placement
     - 17
     - detailed placement WNS -3.73 ps (route-w3-2: -0.66 ps)
   * - clock tree and repair
     - 19.9
     - 21 leaf buffers moved, 32 far groups buffered, 21 long feeds given a
       repeater; 8,935 scan inputs moved, 406 link repeaters; setup -5.6 ps,
       hold -34.6 ps left at the SRAM write data of ``u_stats.g_macro[0]``
   * - global route and repair
     - 18.3
     - no overflow, 26.08% usage, 839,053 um; setup +0.05 ps and hold
       +1.8 ps after repair on global-route wires
   * - detailed route
     - 64.0
     - 20,276 violations after the first pass, 2,770 after the second,
       1,919, 31 and 0 at the end; 714,460 um; peak 29.7 GB
   * - final report (the stage's extraction, in its failed versions)
     - 5.7
     - extracted: setup -8.6 ps, hold +4.5 ps, 49 slew violations, as
       sign-off then found

The versions of the final report's repair all failed, and none of their
databases is the one of record. The first (``7d5d700``) swapped four cells
to a faster threshold. A sign-off run on it, stopped after its first
groups, found 8 nets open and 8 database wires missing from the GDS, and 47
pins over the 320 ps slew limit at the slow corner, all loads of
``net9454``, a ``core_rst_n`` fan-out net of 86 loads behind
``place9456``, with setup and hold passing. The second (``734a59c``) was
stopped before its repair, to add slew repair. The third (``ebc8b81``)
buffered that net and routed the changed nets again inside the final
report, and its detailed route stood at more than a million violations
halfway through its first pass, so it was stopped. The fourth (``74232ae``)
kept to threshold swaps, and its sign-off run still found the 8 missing
wires, with 26,000 DRC markers (M2 and M3 corner spacing, V1 enclosure);
the fifth (``28136c5``), which only extracted and reported, had the same.
The cause was the extraction itself: a DEF written after
``extract_parasitics`` differs from one written before it in 1.86 million
lines, with the router's patch rectangles gone, and the final report wrote
its database after the hook. With no extraction in the hook, LVS and DRC
pass. A repair on the routed wires needs a stage of its own that routes in
a fresh session, as the ECO's stage does.

Sign-off
--------

``signoff run signoff/tct.toml -D work=... --record`` ended ``SIGNOFF
OPEN``: 25 checks passed, and slack, clocks and electrical are open on the
rows of ``signoff/pending``. The locked limits were compared and pass.

.. list-table::
   :header-rows: 1

   * - item
     - route-w3-4
     - route-w3-5
   * - setup, slow corner
     - -32.7 ps, 15 endpoints
     - -8.6 ps, 2 endpoints (TNS -0.0125 ns); +141.6 typical, +174.8 fast
   * - hold, fast corner
     - -1.0 ps, 1 endpoint
     - +4.5 ps (+7.4 typical, +8.9 slow)
   * - hold buffers (cells named ``hold*``)
     - 4,668
     - 5,178
   * - port registers from the mean (47.05 ps)
     - passes slow; 49.3 typical, 52.6 fast
     - 47.7 slow, 50.1 typical, 52.0 fast (10, 31 and 39 of 875)
   * - clock slew, typical (60 ps)
     - 48.2 ps
     - 67.6 ps at 1 pin (``u_rx.age_high_borrowed[0]``)
   * - signal slew, slow (320 ps)
     - none over
     - 47 pins, 356 ps, one net
   * - core_clk skew and latest latency, slow (plan: 100 and 400 ps)
     - 115.9 and 428.0 ps
     - 108.7 and 418.7 ps (80.9 ps skew fast, plan 75)
   * - LVS, DRC
     - pass
     - pass (0 beyond the stock classes, 44,646 stock markers)
   * - placed cells, cell area
     - 64,167, 9,971 um2
     - 64,859, 10,052 um2
   * - power, IR drop (VDD / VSS)
     - 119.7 mW, 2.81% / 2.49%
     - 119.7 mW, 2.81% / 2.48%

The setup miss is one ``ctl_clk`` to ``core_clk`` command read path,
``u_ctl.g_stage[0].value[16]`` to ``u_stats.rxs_cmd_rdata[48]``, which
carries three ``HB4xp67`` hold cells (``hold11076`` to ``hold11078``, 316
ps at the slow corner) that hold repair placed for the fast corner.
Global-route repair left +0.05 ps. The transmit port registers are still
the late ones (``u_gen.tx_axis_tkeep[16]``), now also at the slow corner,
and the clock slew pin and the slew net were not traced further.

Own checks on the same database: the views were written, scan shift passes
on all 16 chains, the reset check passes, each check rejects
its bad input, and ``check_targets`` fails on the three clock targets above.
Utilization 55.2% by the plan's definition (52.2% at floorplan), SLVT 4.7% of
64,859 cells, no block metal on the 989 reserved M7 tracks, pins on their
sides and in order.
