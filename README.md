# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![routed layout of eco-layout-9](runs/eco-layout-9-routed.png)

The picture is the routed layout of run eco-layout-9, the DF and Identification ECO of release
1.0, which goes to silicon (macros, cells and signal wires, without the power grid). The frozen
block's layout is runs/route-w3-7-routed.png, which route-w3-8 to route-w3-10 reproduced exactly.

## Release 1.0

**Release 1.0 is commit `3e92d9c`.** Release run 1.0 is one `make signoff` at that commit, in a
clean worktree from an empty build folder, 8 threads, without a stop (runs/route-w3-10.rst,
runs/eco-layout-9.rst). It rebuilt both levels to GDS, ran `signoff run --record` on each and
the own checks, and took 4 h 16 min. In it:

- the frozen block `tct` (route-w3-10): **SIGNOFF PASS**, 28 checks passed;
- the DF and Identification ECO `tct_eco` (eco-layout-9), the design that goes to silicon:
  **SIGNOFF PASS**, 29 checks passed;
- `signoff run --release` on the same build folder, run after the make with its own output
  folder, passed on each: SIGNOFF PASS tct (29 passed) and SIGNOFF PASS tct_eco (30 passed).

Sign-off's limits are met on both levels. **The design is not signed off against the whole plan,
though**: the own check `check_targets` fails on three targets of the plan that sign-off does not
judge, and they stay open in `signoff/pending` and under Open below, with their best figures and
causes. They are the core_clk insertion delay at the slow corner (400 ps) in both levels, and
the core_clk skew at the slow corner (100 ps) in the ECO. Fast-corner hold in the ECO is met
with 0.02 ps of margin (see Open).

**Release 1.0 is still the current release.** The flow on main has a new clock tree stage
(below). Its routed trial route-w3-13, on release 1.0's placement, passes sign-off (SIGNOFF PASS
tct, 29 passed) and every target of the plan that `check_targets` measures, but it is a trial of
the frozen block alone: no release run has used the flow, and the ECO has not been laid into its
tree and routed, so release 1.1 is not named. Release 1.0 builds from its own commit.

## Toward release 1.1

Best figures so far, from trial route-w3-13 (the frozen block only, sign-off with its own
`--out`, not a release run; runs/route-w3-13.rst):

| target | limit | release 1.0 (route-w3-10) | route-w3-12 | route-w3-13 |
|---|---|---|---|---|
| core_clk latest register, slow | 400 ps (plan) | 408.8 ps, missed | 370.0 ps | 373.3 ps |
| core_clk skew, slow / fast | 100 / 75 ps (plan) | 97.6 / 73.1 ps | 86.2 / 63.1 ps | 88.2 / 67.2 ps |
| SRAM input hold, fast | 13 ps (plan) | +0.11 ps, missed | +19.15 ps | +18.39 ps |
| hold buffers (shift / SRAM / functional) | fewer than 5,347 | 5,347 (799 / 3,173 / 1,375) | 4,940 (715 / 3,113 / 1,112) | 4,957 (699 / 3,139 / 1,119) |
| setup, slow | 0 ps | +11.9 ps | +10.5 ps | +11.4 ps |
| hold, fast | 0 ps | +0.1 ps | +2.0 ps | +3.8 ps |
| port registers from the mean, slow | 47.05 ps | 45.3 ps | **64.0 ps, 1 of 876 over: SIGNOFF FAIL** | 36.0 ps, none over: **SIGNOFF PASS** |
| SLVT share | 25% | 5.0% | 7.8% | 7.8% |

- **The tree.** Its buffers and clock gates are SLVT (trial grt-w3-8: the latest register at
  global route from 455.0 to 401.0 ps, for some 20 uW more leakage), and after the port balance
  the flow buffers long feeds and far registers again, puts repeaters on the feeds that the far
  registers' step stretches, feeds late SRAM clocks again (one SRAM a net, no register made
  later) and gives early registers inside the tree leaves of their own (grt-w3-9 to grt-w3-14).
  The balance delay buffers are SLVT too. `doc/plan.rst` (Clock tree sizes) gives the reasons and
  what each rule reads.
- **Scan chain heads.** The first flop of each scan chain is a port register of the shift mode.
  The scan order had put the latest leaf there, and route-w3-12 missed sign-off on chain 4's
  first flop (`u_gen.result_slot[2]`, 64.0 ps after the mean); the flop nearest the clock's mean
  now goes first (grt-w3-13).
- **Port offsets are judged at global route.** The placement estimate read that miss at 45.9 ps,
  the global-route estimate at 59.9 ps; in route-w3-13 the global route read the worst port
  register at 36.2 ps and sign-off at 36.0 ps. A rule that chose direct repeater feeds on the
  placement estimate made the north-west port registers later once globally routed (grt-w3-15)
  and was not taken.
- **SRAM input hold.** The repair after global routing gives the SRAM clock pins 21 ps of hold
  uncertainty and keeps the constraints' 28 ps of setup uncertainty there. Trial route-w3-11 lacked
  the second: an uncertainty set on a pin replaces the clock's for both checks, and sign-off found
  -4.9 ps of setup at a `u_stats` SRAM input that the flow had read at +12.4 ps.
- **What is left.** One clean `make signoff` of the flow on main at 8 threads, which lays the ECO
  into the new tree and routes it (no ECO layout on the SLVT tree has been routed; eco-trial-3
  took the edit into route-w3-13's database to global route only, where the latest register,
  skew and port registers stayed as the frozen tree's), then `signoff run --release` on both levels, views and
  `doc/integration.rst` latencies. A release run of `2aea62f` was started and stopped in its tree
  stage once grt-w3-13 showed the north-west port registers 52.5 ps from the mean.
- **The ECO's layout repeats** (done, 07139c1): two ECO layouts from one commit, from this checkout
  and from a fresh clone, gave byte-equal netlists and DEF, equal SPEF but its date, and equal
  layouts (runs/eco-repeat-1.rst, runs/eco-layout-10.rst, runs/eco-layout-11.rst).
- **Hold buffers by class.** `scripts/hold_count.tcl` counts them in the own checks of both
  levels. The plan's Hold buffers section gives the causes.

So the three clock rows and the two SRAM input rows stay in `signoff/pending`, with these
figures.

## Targets and results

The tables give release run 1.0's figures. Both modes were timed at the slow, typical and fast
corners with extracted parasitics. Figures that rest on the SRAMs' typical-only views are
estimates.

**The frozen block `tct`**: route-w3-10. Its final netlist and every sign-off figure equal those
of route-w3-9, route-w3-8 and route-w3-7 (`runs/signoff.csv` came out unchanged).

| item | target | result (route-w3-10, equal to route-w3-7 to route-w3-9) |
|---|---|---|
| setup, functional mode | 0 ps at 941 ps | +11.9 ps slow, +144.6 ps typical, +188.2 ps fast |
| hold, functional mode | 0 ps | +0.1 ps fast (an SRAM write-data input, no margin), +5.6 ps typical, +6.9 ps slow |
| scan shift mode | 10 ns | setup +4.98 ns; hold +0.1 ps fast |
| port registers from the clock mean | 47.05 ps | 45.3 ps slow, 39.7 ps typical, all 875 within; fast and ctl_clk pass |
| clock slew at register pins | 60 ps, typical | 47.0 ps |
| signal slew and load | 320 ps, 23.04 fF | 306.2 ps slow, 279.9 ps typical; 17.6 fF |
| core_clk tree skew | 100 ps slow, 75 ps fast (plan) | 97.6 ps slow, 73.1 ps fast |
| ctl_clk tree skew | 100 ps slow, 75 ps fast (plan) | 42.6 ps slow, 32.4 ps fast |
| insertion delay, latest register | 400 ps slow (plan) | core_clk 408.8 ps (mean 360.2), missed; ctl_clk 385.8 ps (mean 369.0) |
| cells | about 50,000 | 56,113 after synthesis (52,455 logic); 65,623 placed, of which 5,347 hold buffers |
| utilization (cells and macros over the core) | 52% at floorplan | 52.2% at floorplan, 55.4% final |
| SLVT share | at most 25% | 5.0% (3,278 cells, 19 of them swapped after routing) |
| reserved M7 tracks | no block metal | none on the 989 tracks |
| pins | sides and order of the plan | 583 west, 150 north, 33 south, in order |
| core and die | fixed at freeze | core 185.598 x 241.920 um, die 189.918 x 246.240 um (46,765 um2) |
| power on the workload | - | 119.7 mW at the typical corner: 111.9 mW the SRAMs (70 mW their stated 4 and 6 mW each, the rest their Liberty's own), 7.8 mW the cells (estimate) |
| static IR drop | 3% per rail | VDD 2.81% (19.7 mV), VSS 2.50% (17.5 mV) |
| throughput | at most 3 cycles between inserts and lookups | 3 and 3, 0.45% refused |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC deck 0 beyond the stock classes (44,464 stock markers); LVS passes |
| bench, coverage, mutants, gate-level simulation | pass | pass: lines 99.8%, branches 98.9%, mutants 100% |
| own checks | pass | views, scan shift (16 chains), scan order and reset checks pass; check_targets fails on the core_clk insertion delay at the slow corner; each check rejects its bad input |

**The DF and Identification ECO `tct_eco`**: eco-layout-9, laid into route-w3-10's final database.
Since eco-layout-8 (the previous release attempt, SIGNOFF FAIL on 327.7 ps of slew at one new
flop's output net, runs/eco-layout-8.rst), the edit gives each new flop whose chain successor lies
more than 10 um away a buffer that drives the way back (35 flops), and sweeps the scan link buffers
that later links leave without a load.

| item | target | eco-layout-9 (release run 1.0, `3e92d9c`) |
|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, 29 checks |
| setup, functional mode | 0 ps at 941 ps | +12.4 ps slow, +146.4 ps typical, +189.9 ps fast |
| hold, functional mode | 0 ps | +0.02 ps fast (a frozen `u_stats` register into an SRAM write-data input, no margin), +5.3 ps typical, +6.4 ps slow |
| scan shift mode | 10 ns | setup +4.98 ns; hold +0.02 ps fast |
| port registers from the clock mean | 47.05 ps | 46.0 ps slow, 39.2 ps typical, 42.4 ps fast, all 875 within |
| clock slew at register pins | 60 ps, typical | 47.5 ps |
| signal slew and load | 320 ps, 23.04 fF | 309.2 ps slow; 17.2 fF |
| cells added, resized, removed | at most 2% of the frozen design | 660, 1 and 11: 672 against 1,312 (own count the same) |
| cells | - | 60,091 after synthesis; 11,167 flops |
| frozen ports, pins and order, outline, supply layers | unchanged | 0 changes each (frozen check passes) |
| power on the workload | - | 119.7 mW at the typical corner (estimate, as above) |
| static IR drop | 3% per rail | VDD 2.82% (19.7 mV), VSS 2.50% (17.5 mV) |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC 0 beyond the stock classes (44,216 stock markers); LVS passes |
| bench, coverage, mutants of the patched copy | pass | pass |
| scan chains | within 4 flops of the even share, shift simulation | 720 or 721 flops on chains 0 to 13, 540 on 14 and 15; SCAN SHIFT PASS |
| core_clk skew and latest register, slow | 100 ps, 400 ps (plan) | **104.8 ps, 417.7 ps**, missed (fast skew 73.0 ps) |
| own checks of the ECO | pass | cell count, reset check on the patched copy, synthesis reuse check and scan shift pass, each rejecting its bad input; check_targets fails on the two figures above; views built |

## Status

Closed in this state: the specification with the cases of both plan reviews and of the ECO's
review (`doc/design_review.rst`), the self-checking bench (12 runs, four of them with two or three tests each), constraints for both modes, the flow from RTL to GDS with the project's hooks, and the
sign-off of both levels in release run 1.0 (above). Since route-w3-6, far register groups more than 60 um from their
leaf take the leaf buffer's input (trial grt-w3-2), which brought the last late port register
inside its allowance, and the routed database gets a threshold swap for setup (19 cells to SLVT
in route-w3-7, setup -23.3 to +11.9 ps). The swap finds its cells in sessions of its own on a
copy of the database, because extraction inside the routing session once dropped router patches
(runs/vt-swap-1.rst, runs/eco-layout-5.rst).

Open:

- The core_clk insertion delay target of the plan (400 ps at the slow corner) is missed by
  8.8 ps at the latest register (408.8 ps; 64 registers above 400 ps). A trace of route-w3-8's
  routed database found two causes: registers below the clock gates of `u_rx.frame_clk` and
  `u_gen.sum_clk`, whose delay is balanced on the fast corner's mean, and the way-2 valid
  registers below a tree buffer whose net also drives port leaves up to 200 um away and three
  SRAM clock feeds (runs/route-w3-8.rst). What-ifs on that database (`scripts/latency_whatif.tcl`)
  that bypass the gates' delay buffers, size the branch buffer up or do both still leave 405.6 ps;
  sizing the late leaves and their drivers up to BUFx16f reaches 400.1 ps there, but the same rule
  in the tree stage (trial grt-w3-3) chose other cells on placement parasitics and made the fast
  skew 108.4 ps, with a port register 80.8 ps after the mean (runs/grt-w3-3.rst). The target needs
  a tree in which the far port leaves of that branch take a buffer of their own near the branch
  point. The frozen block's figure is that of route-w3-7 to route-w3-10 alike. The SLVT tree of
  the flow on main meets the target in trials route-w3-11 (361.0 ps) and route-w3-12 (370.0 ps),
  which are not releases (see Toward release 1.1).
- Hold at the fast corner is met with 0.02 ps of margin in the ECO's layout (eco-layout-9) and
  0.1 ps in the frozen block, on a frozen `u_stats` register into an SRAM write-data input. The
  plan's SRAM input margin of 13 ps is missed on both levels (pending rows). The flow's own
  post-route estimate read -4.5 ps there because it timed the fast corner without the extracted
  wires (now fixed), and the repair after global routing, which set the margin, lost 15 ps to
  the routed wires. ORFS's final report reads its SPEF the same way, so its fast-corner hold
  figure (-4.6 ps in eco-layout-10) understates hold too. The flow on main gives the SRAM clock
  pins the margin in that repair, and trial route-w3-12 read +19.15 ps.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,464 markers
  (44,216 in the ECO's layout) in rules that stock blocks also break were not judged.
- The ECO's layout misses the plan's core_clk skew (104.8 ps against 100 ps) and insertion delay
  (417.7 ps against 400 ps) at the slow corner (eco-layout-9; eco-layout-8: 105.5 and 418.0 ps).
  In eco-layout-8's routed database the latest register, `u_rx.header_sum[9]`, was a frozen one
  below the `u_rx.frame_clk` gate (not traced on eco-layout-9). A trace of eco-layout-7 found the frozen block's latest registers 8.6 ps later: the ECO's own leaf
  buffers for its `u_rx` flops hang on the net above the `u_rx.frame_clk` leaf buffers, whose
  root buffer then drives 12 loads and 26.2 fF instead of 8 and 16.9 fF. A what-if on
  eco-layout-8's routed database (`scripts/latency_whatif.tcl`) that sized that root buffer from
  BUFx12 to BUFx24 made the latest register later (419.5 ps), since the gate's ICGx1 then drives
  the larger input. Feeding the ECO's leaf buffers from a twin of their feed's driver
  (eco-layout-10) left 417.5 ps, since below the gate the twin is not used.
- Sign-off's `rtl` check rests on 20,000 random cycles for 141 of 35,197 compare points
  (`u_expect.insert_entry[56]` and on, CRC-32 trees), as its note says; `equiv` proves the final
  netlist against synthesis in full.

## Using the repository

The project needs these tools: the machine's `signoff` command, which is the project's sign-off
(only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, and Icarus Verilog for the four-state reset check. The test command, which CI runs
through `.ci/run`, is:

    make ci

It runs `signoff run signoff/tct.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement, a scan of the flow logs for names that match nothing, unconstrained endpoints,
illegal macros and unconnected supplies, `signoff run --early` on the placed database, and
`scripts/check_layout.tcl`, which holds the placed design to the floorplan and scan targets and is
shown to reject a bad layout (`tests/cases/layout_bad.tcl`). To stay near 20 minutes, CI places
without the timing- and routability-driven passes of the placer.

`make signoff` rebuilds everything from a clean checkout to GDS (`make finish`), runs the whole
`signoff run signoff/tct.toml --record`, and then the project's own checks, each with a bad input that must
fail it: `make views` (GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF, SDC
and the pin order file under `build/views/`), `make check-targets` (utilization, SLVT share, no
block metal on the reserved M7 tracks, skew and insertion delay of both trees against the plan's targets, the SRAM input hold margin
at the fast corner, pin sides and order),
`make hold-count` (hold buffers by class, shown to reject a hold buffer that reaches no endpoint),
`make scan-shift` (a shift simulation through all 16 chains of the final netlist), `make scan-order-bad`
(the scan reorder's own function check, shown to stop on a moved input) and
`make reset-xcheck` (no control output unknown after reset, and a frame looked up right after a
core reset with its stream's record read back known). It then builds the ECO on the
frozen database and signs it off (below), and fails at the end if any part failed. Parts that
share no files run side by side, each with its log printed when it ends: the frozen sign-off
beside the ECO's synthesis and edit, the frozen own checks beside the ECO's detailed route, and
the ECO's views beside its sign-off. No sign-off run goes beside a detailed route, which takes
about 30 GB at its peak. The block is
one flat level, so its flat timing is `signoff`'s own and no separate flat timing run exists.

The DF and Identification ECO (Gniezno-TCT plan, section DF and Identification ECO) leaves the
frozen files alone. Its RTL, model and bench changes are the patch `eco/tct_eco.patch`.
`make eco-src` copies the sources to `build/eco/src` (or `ECO_SRC`) and applies the patch there,
failing on any reject, and `make eco-function` runs the function checks on that copy through
`signoff/tct_eco.toml`. `make eco-reset-xcheck` runs the reset check on the copy's RTL, and
`make signoff` runs it with its bad input after the ECO's layout and sign-off, together with
`make eco-check-targets`, `make eco-scan-shift` and `make eco-hold-count`, the same target check, shift simulation and hold buffer count on
the ECO's final layout (their bad inputs are the frozen block's).

The ECO is laid into the frozen routed database, not run through the flow again
(`doc/eco_layout.rst`). After `make eco-src` has written the patched copy, `make eco-synth`
synthesizes it with the frozen settings and hands the registers whose logic is unchanged the
frozen run's gates, checked by simulation against the new mapping (`make eco-synth-bad` shows the
check failing on an inverted gate), `make eco-layout` edits the patch into the frozen
`6_final.odb` and routes it as the flow variant `eco` (`make eco-edit`, then `make eco-route`, which
routes every signal net again from its global route and ends with `make eco-final`, renaming nets
that share a cell's name before the final database and GDS), and `make signoff-eco` runs `signoff run signoff/tct_eco.toml --record` and `make eco-count`, which compares the frozen and the ECO's DEF and holds every instance
added, removed, resized, moved or reconnected to 2% of the frozen design's instances; CI shows
it rejecting each kind of change alone (`tests/cases/eco_count_*`).

| folder | contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC for the functional and scan-shift modes, and for the timing views |
| `flow/` | flow settings, the floorplan, pin, power grid, scan, placement and clock tree hooks, and the ECO stage |
| `signoff/` | the sign-off configurations of the block and the ECO, the locked limits, the bump feed points and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, integration notes and the ECO layout method (`eco_layout.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the own checks, the hand-off view script, the layout picture script, a latency what-if on a routed database (`latency_whatif.tcl`) and a register latency report of
any database after the tree (`tree_report.tcl`), both analysis only and no check, the digest terms of the DF and Identification ECO and the design description of its patched copy |
| `eco/` | the ECO's patch against the frozen RTL, model and bench |
| `tests/cases/` | the bad inputs that the own checks must reject |
