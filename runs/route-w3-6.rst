route-w3-6: far clock groups by location and repair margins, one clean make signoff
====================================================================================

``make signoff`` in a clean worktree at commit ``7f00c73``, with an empty
build folder and 8 threads, ran from synthesis to GDS, the whole sign-off
run with ``--record`` and the own checks in one go, and then went on to the
ECO. The flow differs from route-w3-5 only in the two changes judged at
global route in trial grt-w3-1: far clock registers grouped by location,
and repair after global routing with 15 ps of setup margin, 20% slew margin
and a fanout limit of 64. The placement came out bit for bit as route-w3-5's
(same database checksums up to ``3_5_place_dp``), and the global route
stage gave exactly the trial's figures. The sign-off run found the locked
limits and compared them (lock passes).

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis, floorplan, placement
     - 17.6
     - 56,113 cells after synthesis
   * - clock tree and repair
     - 16.1
     - 37 far register groups (32 in route-w3-5); setup -5.6 ps, hold -34.6 ps
   * - global route and repair
     - 19.9
     - 617 buffers for slew and fanout; stage report setup +2.68 ps, hold +0.53 ps
   * - detailed route
     - 54.6
     - 19,583 violations after the first pass, 3,036, 2,138, 51, 7 and 0 at the end; peak 29.2 GB
   * - final report and GDS
     - 3.9
     - 713,565 um of wire

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, slack is open on its pending row, and
clocks and electrical fail because pending rows of route-w3-5 no longer
match anything (signal slew, clock slew, fast-corner port skew), besides the
one port register below. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - item
     - route-w3-5
     - route-w3-6
   * - setup, slow corner
     - -8.6 ps, 2 endpoints
     - -6.4 ps, 1 endpoint; +136.3 typical, +170.7 fast
   * - hold, fast corner
     - +4.5 ps
     - +6.5 ps (+12.1 typical, +14.9 slow)
   * - signal slew (320 ps)
     - 47 pins over, 356 ps
     - none over
   * - clock slew, typical (60 ps)
     - 67.6 ps at 1 pin
     - 51.8 ps
   * - port registers from the mean (47.05 ps)
     - 47.7 / 50.1 / 52.0 ps slow / typical / fast, transmit registers
     - 65.5 / 48.9 ps slow / typical at 1 register, fast passes
   * - core_clk skew and latest latency, slow (plan 100 and 400 ps)
     - 108.7 and 418.7 ps
     - 120.5 and 434.2 ps (fast skew 73.3 ps, plan 75)
   * - hold buffers (cells named ``hold*``)
     - 5,178
     - 5,212
   * - placed cells, cell area
     - 64,859, 10,052 um2
     - 65,506, 10,107 um2
   * - LVS, DRC
     - pass
     - pass (0 beyond the stock classes, 44,428 stock markers)
   * - power, IR drop (VDD / VSS)
     - 119.7 mW, 2.81% / 2.48%
     - 119.7 mW, 2.81% / 2.48%

The slew fixes worked: the reset fan-out net was split, and no register
clock pin reads over 52 ps. The transmit port registers that three earlier
attempts missed now lie within the allowance at every corner, although
nothing in the port step changed for them.

The new port miss is ``u_rx.age_high_borrowed[0]``, 65.5 ps late at the
slow corner (427.7 ps against a mean of 362.1 ps). It is the register that
had the clock slew miss in route-w3-5. It sits 110 um west of the other far
registers of its leaf on the gated clock ``u_rx.hash_clk``, so it now has a
far-group buffer of its own at the end of a 115 um feed. Its edge is
sharp now, but it comes late.
A clock gate of its own beside the register, or a feed taken from the
root side, would put it near the mean. The core_clk skew and latency
targets of the plan miss by more than before. An STA of the final database
at the slow corner lists ``u_stats.g_word[2]`` and ``g_word[3]``
(``from_command``, ``from_entry[0]``) as the latest registers, then this
register and the ``u_rx.lookup`` registers. Their feeds were not traced.

The setup miss moved to another ``ctl_clk`` to ``core_clk`` path,
``u_ctl.g_stage[1].value[26]`` into ``wd_in[26]`` of the transmit state
SRAM ``u_gen.u_state.u_macro``. Four ``HB4xp67`` cells (about 400 ps at the
slow corner) lie on it, three of them on the register's output from the
repair after the tree, where the SRAM's 50 ps of input hold asks for
delay. The setup margin at global routing brought the worst path from -8.6
to -6.4 ps but did not clear it. A repair on the routed wires in a stage of
its own, or hold cells placed on the SRAM branch only, is the next step.

Own checks on the same database: ``check_targets`` fails on core_clk skew
(120.5 ps) and latest latency (434.2 ps) at the slow corner and passes the
rest (utilization 52.2% at floorplan and 55.4% final, SLVT 5.0% of 65,506
cells, no block metal on the 989 reserved M7 tracks, 583 west, 150 north
and 33 south pins in order). Views, scan shift on all 16 chains (713 and
714 flops, 540 on chains 14 and 15) and the reset check pass, and each
check rejects its bad input.

Not checked here: the routed setup path's slack before the hold cells, and
the feeds of the latest registers.
