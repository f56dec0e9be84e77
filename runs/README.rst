Runs
====

Each run is named by its stage, the number of ways and a sequence number. Runs route-w4-1 to
route-w4-3 and synth-w4-2 were built at three ways despite their names, which stay as they are
because commits and records refer to them. Timing is at the slow
corner (SS, 5% derate, 28 ps setup uncertainty, scan flops and clock gates in) in the functional
mode, read with the sign-off SDC, with ideal clocks and placement parasitics up to placement and
propagated clocks from the clock tree on. Routed runs give sign-off's own figures from extracted
parasitics. Hold is at the fast corner. Figures that rest on the SRAMs' typical-only timing views are estimates. A dash is a figure
that the run did not produce. ``runs/signoff.csv`` holds the figures of the last
recorded sign-off run, written by ``signoff run signoff/tct.toml --record`` and ``signoff run signoff/tct_eco.toml --record`` (route-w3-17 and eco-layout-15, release run 1.1 at dce2240; release run 1.0's figures are in its records, route-w3-10 and eco-layout-9).
Rows are in the order in which the runs were made. Global-route figures are estimates on
global-route parasitics, and "own session" figures come from ``scripts/tree_report.tcl`` with the
final SPEF, one corner a session, where no sign-off ran. Hold buffers are the cells named
``hold*`` in the final database, counted by ``scripts/hold_count.tcl`` from grt-w3-4 on. Until route-w3-4 the
column took the sum of the resizer's ``RSZ-0032`` lines instead, which leave out part of
the cells once the HB delay cells are in use: route-w3-1 and route-w3-4 were first given
as 1,878 and 1,782 and hold 3,553 and 4,668.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold buffers
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-w4-1
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,460
     - `synth-w4-1 <synth-w4-1.rst>`_
   * - place-w4-1
     - detailed placement
     - -3,264
     - -931.0
     - \-
     - -11
     - 0.19 (global placement)
     - \-
     - 10,243
     - `place-w4-1 <place-w4-1.rst>`_
   * - place-w4-2
     - detailed placement, setup repair
     - -84
     - -13.8
     - \-
     - -0.2
     - \-
     - \-
     - 9,328
     - `place-w4-2 <place-w4-2.rst>`_
   * - synth-w3-1
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,676
     - `synth-w4-1 <synth-w4-1.rst>`_
   * - place-w3-1
     - resizing after global placement
     - -238
     - -96.6
     - \-
     - \-
     - 0.19 (global placement)
     - \-
     - 9,337
     - `place-w3-1 <place-w3-1.rst>`_
   * - function-1
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `function-1 <function-1.rst>`_
   * - place-w3-2
     - detailed placement, setup repair
     - -36.6
     - -0.72
     - \-
     - -11.8
     - 0.19 (global placement)
     - \-
     - 8,861
     - `place-w3-2 <place-w3-2.rst>`_
   * - cts-w3-1
     - clock tree, repair (global route stopped in repair)
     - -13.6
     - \-
     - \-
     - -68.4
     - 0 (global route)
     - \-
     - \-
     - `cts-w3-1 <cts-w3-1.rst>`_
   * - cts-w3-2
     - clock tree, repair
     - -1.2
     - \-
     - \-
     - -24.5
     - \-
     - \-
     - \-
     - `cts-w3-2 <cts-w3-2.rst>`_
   * - function-2
     - bench, coverage, mutants, CI
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `function-2 <function-2.rst>`_
   * - cts-w3-3
     - detailed placement; clock tree failed in hold repair
     - -1.2 (placed)
     - -0.003 (placed)
     - \-
     - -85.2 (tree, before repair)
     - 0.19 (global placement)
     - \-
     - 8,496 (global placement)
     - `cts-w3-3 <cts-w3-3.rst>`_
   * - cts-w3-4
     - detailed placement; clock tree failed in hold repair
     - -19.8 (placed)
     - -0.048 (placed)
     - \-
     - -87.7 (tree, before repair)
     - \-
     - \-
     - 8,484 (placed)
     - `cts-w3-4 <cts-w3-4.rst>`_
   * - cts-w3-5
     - clock tree failed in hold repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `cts-w3-4 <cts-w3-4.rst>`_
   * - cts-w3-6
     - clock tree with gate balancing and hold repair
     - -61.0
     - -1.166
     - \-
     - -22.6
     - \-
     - \-
     - 10,339
     - `cts-w3-4 <cts-w3-4.rst>`_
   * - route-w4-1
     - GDS; whole sign-off run, SIGNOFF OPEN with 10 pending items
     - -65.8
     - -0.48
     - 16,145
     - -6.9
     - 0 (global route)
     - 2 (M4 spacing at abutting way macros)
     - 10,257
     - `route-w4-1 <route-w4-1.rst>`_
   * - route-w4-2
     - GDS; sign-off failed equivalence (scan order fault), stopped
     - -54.2
     - \-
     - 1,687 (tree)
     - -4.7
     - 0 (global route)
     - 2 (M4 spacing at abutting way macros)
     - \-
     - `route-w4-2 <route-w4-2.rst>`_
   * - route-w4-3
     - stopped in detailed routing (same scan order fault)
     - -51.9 (tree)
     - \-
     - 1,627 (tree)
     - +9.8 (tree)
     - \-
     - \-
     - \-
     - `route-w4-2 <route-w4-2.rst>`_
   * - synth-w4-2
     - synthesis, ready and snapshot paths timed
     - -9.0 (no wires)
     - -0.043 (no wires)
     - \-
     - \-
     - \-
     - \-
     - 7,919
     - `synth-w4-2 <synth-w4-2.rst>`_
   * - cts-w3-7
     - clock tree on route-w4-1's placement, 20 um clusters
     - -55.2
     - \-
     - 552
     - +9.1
     - \-
     - \-
     - \-
     - `cts-w3-7 <cts-w3-7.rst>`_
   * - cts-w3-8
     - clock tree with leaf moves and port register moves
     - -85.0
     - \-
     - 2,361
     - +9.9
     - \-
     - \-
     - \-
     - `cts-w3-7 <cts-w3-7.rst>`_
   * - cts-w3-9
     - clock tree with whole-leaf port balancing; crashed in repair_design
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `cts-w3-7 <cts-w3-7.rst>`_
   * - route-w3-1
     - GDS; whole sign-off run, SIGNOFF FAIL (frozen RTL, scan reorder)
     - -55.9
     - -0.419
     - 3,553
     - -4.2
     - 0 (global route)
     - 0
     - 9,457
     - `route-w3-1 <route-w3-1.rst>`_
   * - eco-function-1
     - bench, coverage, mutants of the DF and Identification ECO's patched copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-function-1 <eco-function-1.rst>`_
   * - route-w3-2
     - clock tree and repair (setup RTL changes), stopped for the port registers
     - -5.2 (tree)
     - \-
     - 1,731 (tree)
     - +3.7 (tree)
     - \-
     - \-
     - \-
     - `route-w3-2 <route-w3-2.rst>`_
   * - route-w3-3
     - clock tree with a 20 ps hold margin, stopped (repair gave up)
     - -6.7 (tree)
     - \-
     - 446 (tree)
     - -36.5 (tree)
     - \-
     - \-
     - \-
     - `route-w3-2 <route-w3-2.rst>`_
   * - eco-trial-1
     - ECO edit of route-w4-1 and global route; detailed route not finished
     - +4.5 (flow estimate, global route)
     - \-
     - \-
     - -49.0 (flow estimate, frozen path)
     - \-
     - \-
     - \-
     - `eco-trial-1 <eco-trial-1.rst>`_
   * - route-w3-4
     - GDS; whole sign-off run of record (--record), SIGNOFF FAIL on stale pending rows, 5 items now pending
     - -32.7
     - -0.126
     - 4,668
     - -1.0
     - 0 (global route)
     - 0
     - 9,971
     - `route-w3-4 <route-w3-4.rst>`_
   * - eco-layout-1
     - ECO edit of route-w3-4, global route, 3 detailed-route passes; stopped (memory)
     - +57.3 (flow estimate)
     - \-
     - 33
     - -62.4 (flow estimate)
     - \-
     - 684 (third pass)
     - \-
     - `eco-layout-1 <eco-layout-1.rst>`_
   * - cts-w3-10
     - clock tree trial on the placement of route-w3-5, long feeds buffered after the leaf lifts; not kept
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `cts-w3-10 <cts-w3-10.rst>`_
   * - eco-layout-2
     - ECO edit of route-w3-4, routed to 0 violations; final report stopped by hand
     - +57.3 (flow estimate)
     - \-
     - 33
     - -62.4 (flow estimate, scan enable pins)
     - \-
     - 0
     - \-
     - `eco-layout-2 <eco-layout-2.rst>`_
   * - route-w3-5
     - GDS from a clean make signoff; whole sign-off run of record (--record), SIGNOFF OPEN on 3 groups
     - -8.6
     - -0.0125
     - 5,178
     - +4.5
     - 0 (global route)
     - 0
     - 10,052
     - `route-w3-5 <route-w3-5.rst>`_
   * - eco-layout-3
     - ECO edit of route-w3-5, global route; detailed route restarted after DRT-1231, not finished
     - +25.0 (flow estimate)
     - \-
     - 13
     - -41.5 (flow estimate, frozen path)
     - \-
     - 9,642 (first pass of the second route)
     - \-
     - `eco-layout-3 <eco-layout-3.rst>`_
   * - eco-xcheck-1
     - four-state reset check with a lookup after a core reset, frozen RTL and the ECO's patched copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-xcheck-1 <eco-xcheck-1.rst>`_
   * - grt-w3-1
     - clock tree and global route trial on the placement of route-w3-5, far groups by location, repair margins
     - +2.68 (flow estimate)
     - 0.0
     - \-
     - +0.53 (flow estimate)
     - 0
     - \-
     - \-
     - `grt-w3-1 <grt-w3-1.rst>`_
   * - route-w3-6
     - GDS from one clean make signoff; whole sign-off run of record (--record), SIGNOFF FAIL on stale pending rows, open on slack and 1 port register
     - -6.4
     - -0.0064
     - 5,212
     - +6.5
     - 0 (global route)
     - 0
     - 10,107
     - `route-w3-6 <route-w3-6.rst>`_
   * - eco-layout-4
     - ECO of route-w3-6 in the clean make signoff, routed with 5,379 router violations left; sign-off FAIL
     - -68.2
     - -0.3402
     - 22
     - -13.2
     - \-
     - 5,379 (router)
     - \-
     - `eco-layout-4 <eco-layout-4.rst>`_
   * - grt-w3-2
     - clock tree and global route trial on the placement of route-w3-6, far groups more than 60 um from their leaf fed from above it
     - -24.69 (flow estimate)
     - -0.245
     - \-
     - \-
     - 0
     - \-
     - \-
     - `grt-w3-2 <grt-w3-2.rst>`_
   * - vt-swap-1
     - threshold swap trial on route-w3-6's routed database
     - +6.0 (flow, extracted)
     - \-
     - \-
     - +2.2 (flow, extracted)
     - \-
     - \-
     - \-
     - `vt-swap-1 <vt-swap-1.rst>`_
   * - eco-layout-5
     - ECO of route-w3-6, routed to 0 violations in a fresh session; swap step aborted, no final database
     - -69.7 (flow, extracted)
     - \-
     - 16
     - +0.6 (flow, extracted)
     - \-
     - 0
     - \-
     - `eco-layout-5 <eco-layout-5.rst>`_
   * - route-w3-7
     - GDS from one clean make signoff; sign-off run again with the stale pending rows removed (--record): SIGNOFF PASS
     - +11.9
     - 0.0
     - 5,347
     - +0.1
     - 0 (global route)
     - 0
     - 10,120
     - `route-w3-7 <route-w3-7.rst>`_
   * - eco-layout-6
     - ECO of route-w3-7 in its make signoff; two route attempts stopped on DRT-1231 in their third pass, the third stopped by hand
     - +69.2 (flow estimate)
     - \-
     - 16
     - -41.5 (flow estimate, frozen path)
     - \-
     - 792 (second pass of the second attempt)
     - \-
     - `eco-layout-6 <eco-layout-6.rst>`_
   * - route-w3-8
     - GDS from one clean make signoff on a new machine, restarted at ff39c77 after its final stage; SIGNOFF PASS (--record), equal to route-w3-7
     - +11.9
     - 0.0
     - 5,347
     - +0.1
     - 0 (global route)
     - 0
     - 10,120
     - `route-w3-8 <route-w3-8.rst>`_
   * - eco-layout-7
     - ECO of route-w3-8 in its make signoff, every signal net routed again; sign-off FAIL on nets named as cells, then eco_names.tcl and SIGNOFF PASS (--record)
     - +10.0
     - 0.0
     - 16 (added)
     - +0.1
     - \-
     - 0
     - 10,224
     - `eco-layout-7 <eco-layout-7.rst>`_
   * - route-w3-9
     - GDS from the release make signoff (clean worktree, empty build folder) at ced0dd3, restarted at 9438a01 after its frozen sign-off; SIGNOFF PASS (--record) at both, equal to route-w3-8
     - +11.9
     - 0.0
     - 5,347
     - +0.1
     - 0 (global route)
     - 0
     - 10,120
     - `route-w3-9 <route-w3-9.rst>`_
   * - eco-layout-8
     - ECO of route-w3-9 in the release make signoff at 9438a01, exact scan shares; SIGNOFF FAIL on slew (327.7 ps at 8 pins of one new flop's output net), fix 6a039ec not routed
     - +10.4
     - 0.0
     - 10 (added)
     - +0.4
     - \-
     - 0
     - 10,225
     - `eco-layout-8 <eco-layout-8.rst>`_
   * - grt-w3-3
     - tree and global route on route-w3-8's placement, late leaves and their drivers sized up to BUFx16f (trial, not landed); fast skew 108.4 ps and a port register 80.8 ps after the mean
     - -5.5 (reloaded)
     - \-
     - 5,383
     - -0.5 (reloaded)
     - 0
     - \-
     - \-
     - `grt-w3-3 <grt-w3-3.rst>`_
   * - route-w3-10
     - GDS from release run 1.0 (one make signoff, clean worktree, empty build folder) at 3e92d9c; SIGNOFF PASS (--record), equal to route-w3-9
     - +11.9
     - 0.0
     - 5,347
     - +0.1
     - 0 (global route)
     - 0
     - 10,120
     - `route-w3-10 <route-w3-10.rst>`_
   * - eco-layout-9
     - ECO of route-w3-10 in release run 1.0 at 3e92d9c, a buffer on each distant way back; SIGNOFF PASS (--record), 672 cells changed
     - +12.4
     - 0.0
     - 10 (added)
     - +0.02
     - \-
     - 0
     - 10,226
     - `eco-layout-9 <eco-layout-9.rst>`_
   * - eco-repeat-1
     - ECO edit of route-w3-10 run again from three work folders; differs by folder, repeats in name order
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco-repeat-1 <eco-repeat-1.rst>`_
   * - eco-layout-10
     - ECO of route-w3-10 at 07139c1 (name order, twin clock feeds), GDS; no sign-off run
     - +10.3 (own session)
     - 0.0
     - 5,357
     - +0.2 (own session)
     - \-
     - 0
     - \-
     - `eco-layout-10 <eco-layout-10.rst>`_
   * - grt-w3-4
     - trial from route-w3-10's placement to global route: gate delay limit, branch split, late leaves lifted; failed
     - -49.5 (global route)
     - \-
     - 6,876
     - -10.1 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-4 <grt-w3-4.rst>`_
   * - eco-layout-11
     - eco-layout-10 again from a fresh clone at another path; equal netlist, DEF and layout
     - +10.3 (own session)
     - 0.0
     - 5,357
     - +0.2 (own session)
     - \-
     - 0
     - \-
     - `eco-layout-11 <eco-layout-11.rst>`_
   * - grt-w3-5
     - trial as grt-w3-4 without the split, SRAM clock step again, SRAM hold margin in the repair; failed
     - -17.4 (global route)
     - \-
     - 5,777
     - -1.8 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-5 <grt-w3-5.rst>`_
   * - grt-w3-6
     - trial as grt-w3-5 with late SRAM clocks fed from the net nearest the mean; no change
     - -17.4 (global route)
     - \-
     - 5,777
     - -1.8 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-6 <grt-w3-6.rst>`_
   * - grt-w3-7
     - trial from route-w3-10's tree to global route with 21 ps of SRAM hold uncertainty in the repair; failed
     - -22.0 (global route)
     - \-
     - 5,648
     - -16.9 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-7 <grt-w3-7.rst>`_
   * - grt-w3-8
     - trial from route-w3-10's placement to global route with the tree's buffers and clock gates in SLVT; detailed route stopped unfinished
     - +3.4 (global route)
     - \-
     - 4,998
     - +2.5 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-8 <grt-w3-8.rst>`_
   * - grt-w3-9
     - trial as grt-w3-8 with SRAM clocks fed again after the port balance and SRAM hold margin in the repair; failed on the tree
     - -17.9 (global route)
     - \-
     - 5,247
     - +7.8 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-9 <grt-w3-9.rst>`_
   * - grt-w3-10
     - trial as grt-w3-9 with one SRAM a net, long feeds buffered after the port balance and early registers on leaves of their own
     - -16.4 (global route)
     - \-
     - 5,081
     - +8.0 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-10 <grt-w3-10.rst>`_
   * - grt-w3-11
     - trial as grt-w3-10 with SRAM clocks held against the registers that write them; setup not judged (SRAM setup uncertainty lost in the repair)
     - -42.8 (global route)
     - \-
     - 5,207
     - +11.1 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-11 <grt-w3-11.rst>`_
   * - route-w3-11
     - grt-w3-10 routed (SLVT tree, trial); check_targets passes every target; SIGNOFF FAIL on setup, port skew and clock slew
     - -4.9
     - -0.007
     - 5,081
     - +1.3
     - 0 (global route)
     - 0
     - 10,102
     - `route-w3-11 <route-w3-11.rst>`_
   * - grt-w3-12
     - trial as grt-w3-10 with SRAM setup uncertainty kept in the repair, SLVT delay buffers and far registers buffered again after the port balance
     - -16.0 (global route)
     - \-
     - 4,940
     - +14.2 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-12 <grt-w3-12.rst>`_
   * - eco-trial-2
     - the ECO's synthesis and edit on route-w3-11's database, to global route; the ECO moves the tree by 0.2 ps there
     - -16.4 (global route)
     - \-
     - 5,088
     - +8.0 (global route)
     - \-
     - \-
     - \-
     - `eco-trial-2 <eco-trial-2.rst>`_
   * - route-w3-12
     - grt-w3-12 routed (trial); check_targets passes every target, 4,940 hold buffers; SIGNOFF FAIL on one port register (64.0 ps from the mean)
     - +10.5
     - 0.0
     - 4,940
     - +2.0
     - 0 (global route)
     - 0
     - 10,091
     - `route-w3-12 <route-w3-12.rst>`_
   * - cts-w3-11
     - trial: the port balance once more after the SRAM feeds and early leaves; worse (54.2 ps worst in the estimate), stopped after the tree stage; found that the miss of route-w3-12 is a scan chain's first flop
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `cts-w3-11 <cts-w3-11.rst>`_
   * - grt-w3-13
     - trial: each scan chain's first flop near the clock's mean (2aea62f); the north-west transmit port registers 52.5 ps from the mean at global route on a 177 um unrepeated feed; a release run of 2aea62f stopped on it
     - +1.1 (global route)
     - \-
     - 5,014
     - +6.5 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-13 <grt-w3-13.rst>`_
   * - grt-w3-14
     - trial as grt-w3-13 with repeaters on the feeds that the late far-register step stretches; every port register within 36.2 ps of the mean at global route
     - -11.1 (global route)
     - \-
     - 4,957
     - +14.9 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-14 <grt-w3-14.rst>`_
   * - grt-w3-15
     - trial as grt-w3-14 with direct repeater feeds for late port leaves, chosen on the placement estimate; worse at global route (39.7 ps worst port register, latest register 401.0 ps); not taken
     - -5.3 (global route)
     - \-
     - 4,932
     - +11.9 (global route)
     - \-
     - \-
     - \-
     - `grt-w3-15 <grt-w3-15.rst>`_
   * - route-w3-13
     - grt-w3-14 routed (trial, not a release run); SIGNOFF PASS (29 passed), check_targets passes every target, 4,957 hold buffers; the ECO not laid in
     - +11.4
     - 0.0
     - 4,957
     - +3.8
     - 0 (global route)
     - 0
     - 10,101
     - `route-w3-13 <route-w3-13.rst>`_
   * - eco-trial-3
     - the ECO's synthesis and edit on route-w3-13's database, to global route; latest register, skew and port registers as the frozen tree's there
     - +7.2 (global route)
     - \-
     - 4,960
     - +10.8 (global route)
     - \-
     - \-
     - \-
     - `eco-trial-3 <eco-trial-3.rst>`_
   * - function-3
     - bench: four directed tests for commands cut by resets and a repeated key, failing on c7174f1 and passing after the mends; CI on 60a1f2b; one new mutant survivor
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `function-3 <function-3.rst>`_
   * - route-w3-14
     - release attempt of 60a1f2b (mended RTL), frozen block to GDS; SIGNOFF FAIL on port skew (53.6 ps, 32 transmit port registers over 47.05 ps); check_targets fails on skew (102.1 ps) and SRAM input hold (+6.62 ps)
     - +11.4
     - 0.0
     - 6,101
     - +0.8
     - 0 (global route)
     - 0
     - 10,453
     - `route-w3-14 <route-w3-14.rst>`_
   * - eco-layout-12
     - the ECO on route-w3-14's database, release attempt of 60a1f2b; SIGNOFF FAIL: equivalence (776 table registers differ), hold -2.7 ps fast on a frozen path, port skew 51.2 ps; 794 changed instances against 1,350
     - +16.0
     - 0.0
     - \-
     - -2.7
     - \-
     - 0
     - \-
     - `eco-layout-12 <eco-layout-12.rst>`_
   * - function-4
     - bench: test=ctl_reset_overlap catches u_stats.command_busy stuck at 0 (mutants 30 of 30, 20 of 20 in control logic); make bench-assert runs the bench with the RTL's assertions; CI on 24d7873
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `function-4 <function-4.rst>`_
   * - route-w3-15
     - release attempt of b4d08fd: route-w3-14's detailed route kept, the fill stage resizes the port leaf feeds and puts 59 delay cells on hold misses; SIGNOFF FAIL on setup only (-0.5 ps at one SRAM write-data input behind a delay cell); port skew 33.4 ps; check_targets passes every target
     - -0.5
     - -0.0005
     - 6,101
     - +0.6
     - 0 (global route)
     - 0
     - 10,456
     - `route-w3-15 <route-w3-15.rst>`_
   * - eco-layout-13
     - the ECO on route-w3-15's database, release attempt of b4d08fd, with the cut at the digest flags; SIGNOFF FAIL on setup only (-0.3 ps, route-w3-15's path); equivalence, clocks and hold pass; 768 changed instances against 1,351; check_targets passes
     - -0.3
     - -0.0003
     - \-
     - +3.1
     - \-
     - 0
     - 10,561
     - `eco-layout-13 <eco-layout-13.rst>`_
   * - route-w3-16
     - release attempt of 52459c7: route-w3-14's detailed route kept, the fill stage's delay cells count 50/60/71 ps of setup (58 cells) and the threshold swap runs after them; SIGNOFF PASS (second sign-off, without route-w3-15's pending row); check_targets passes every target
     - +4.6
     - 0
     - 6,101
     - +0.6
     - 0 (global route)
     - 0
     - 10,456
     - `route-w3-16 <route-w3-16.rst>`_
   * - eco-layout-14
     - the ECO on route-w3-16's database, release attempt of 52459c7; the make's sign-off failed routing, LVS and parasitics on 50 nets left without wires, which ``make eco-rewire`` then routed; SIGNOFF PASS; 764 changed instances against 1,351; check_targets passes
     - +11.1
     - 0
     - \-
     - +2.2
     - \-
     - 0
     - 10,561
     - `eco-layout-14 <eco-layout-14.rst>`_
   * - route-w3-17
     - release run 1.1: one ``make signoff NUM_CORES=8`` of dce2240 from an empty build folder, without a stop; SIGNOFF PASS; check_targets passes every target; the same detailed-route and fill-stage checksums as route-w3-14 and route-w3-16, and the same sign-off figures as route-w3-16
     - +4.6
     - 0
     - 6,101
     - +0.6
     - 0 (global route)
     - 0
     - 10,456
     - `route-w3-17 <route-w3-17.rst>`_
   * - eco-layout-15
     - the ECO on route-w3-17's database in release run 1.1, the eco-rewire stage inside the make; SIGNOFF PASS; 764 changed instances against 1,351; check_targets passes
     - +11.1
     - 0
     - \-
     - +2.2
     - \-
     - 0
     - 10,561
     - `eco-layout-15 <eco-layout-15.rst>`_
