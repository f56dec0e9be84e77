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

**Release 1.0 is commit `3e92d9c`, and it is still the current release.** Release run 1.0 is one
`make signoff` at that commit, in a clean worktree from an empty build folder, 8 threads, without
a stop (runs/route-w3-10.rst, runs/eco-layout-9.rst). It rebuilt both levels to GDS, ran
`signoff run --record` on each and the own checks, and took 4 h 16 min. In it:

- the frozen block `tct` (route-w3-10): **SIGNOFF PASS**, 28 checks passed;
- the DF and Identification ECO `tct_eco` (eco-layout-9), the design that goes to silicon:
  **SIGNOFF PASS**, 29 checks passed;
- `signoff run --release` on the same build folder, run after the make with its own output
  folder, passed on each: SIGNOFF PASS tct (29 passed) and SIGNOFF PASS tct_eco (30 passed).

Sign-off's limits are met on both levels. **The design is not signed off against the whole plan,
though**: the own check `check_targets` fails on three targets of the plan that sign-off does not
judge (the core_clk insertion delay at the slow corner in both levels, and the core_clk skew at
the slow corner in the ECO), and fast-corner hold in the ECO is met with 0.02 ps of margin.

**Release 1.0 has four faults at its ports**, found after it and mended on main
(runs/function-3.rst). Integrators of release 1.0 should know them:

- a ctl reset that cuts an RXSTATE_READ waiting in the statistics unit can leave the next
  command without a B response, until another ctl reset with no command running in the core;
- a ctl reset that cuts an RXSTATE_WRITE held back by traffic can write an all-zero record;
- a COMMAND write accepted in the ctl cycle in which a core reset begins ends with SLVERR but
  leaves STATUS.error clear;
- with two valid entries of one key (a TEMPLATE_WRITE and a rewinding TXSTATE_WRITE while the
  stream runs), a correctly translated frame can be judged against the other entry.

## Main since release 1.0

Main differs from release 1.0 in these ways:

- **RTL.** The core keeps its own copy of a unit command's write flag, stream and data from the
  cycle the command starts (521 flops behind one clock gate in `tct_sched`), and no command
  starts in the cycle in which an RXSTATE_READ finishes. A COMMAND write accepted as the core
  reset arrives sets STATUS.error. The lookup clears the lowest way whose key and digest match,
  else the lowest with the key, in the frozen RTL and in the ECO's patch. Each mend has a
  directed test in the bench that failed before it (`test=ctl_reset_read`,
  `test=ctl_reset_write`, `test=core_reset_command`, `test=repeated_key`, runs/function-3.rst).
- **Shift mode times `scan_en`.** `constraints/tct_shift.sdc` no longer holds `scan_en` by case
  analysis, so its 4 ns input delay times it into every SE pin and clock gate test enable at
  10 ns, and the capture paths are timed at 10 ns too. In release 1.0 no sign-off mode timed
  a path from `scan_en`.
- **The ECO's count.** `scripts/eco_count.py` counts every instance added, removed, resized,
  moved or reconnected (any pin on another net) against 2% of the frozen design's instances.
  Release 1.0's figure of 672 against 1,312 counted added, resized and removed cells only.
- **Clock tree stage.** SLVT tree buffers and gates, long feeds buffered again after the port
  balance, SRAM clocks fed again, and each scan chain's first flop near its clock's mean
  (doc/plan.rst, Clock tree sizes; trials grt-w3-8 to grt-w3-15, route-w3-11 to route-w3-13).
- **Routed-database edits before the fill** (`flow/scripts/pre_fill.tcl`). The repeaters that
  feed the north-west transmit port leaf and the core reset synchronizer's leaf become
  `BUFx12f`/`BUFx16f`, and every register data pin or SRAM input below 2 ps of hold in the
  flow's terms (15 ps at an SRAM input, the plan's 13 ps and a margin) gets a delay cell where its
  setup slack covers the cell (50 ps for an `HB1`); the touched nets are routed again together,
  and the threshold swap runs once more after them (runs/route-w3-15.rst, runs/route-w3-16.rst).
  The ECO's route puts delay cells on its own hold misses below 0.5 ps in the same way, and
  `make eco-rewire` then routes any signal net that the route left without wires
  (runs/eco-layout-14.rst).
- **The ECO's edit at a cut.** The lookup's digest flag now steers the way pick, so the patched
  valid clears differ from the frozen ones only when a table key matches, which the edit's
  random patterns never make. The patch keeps `u_table.digest_equal` through synthesis, and
  `eco/tct_eco.cuts` moves the frozen pick's readers of the registered digest flags onto it
  (doc/eco_layout.rst, Finding the patch). The reuse check's bad case now finds its gate by net
  name, since the old one named a gate that a new synthesis had renamed.
- **Bench.** `test=ctl_reset_overlap` keeps a receive-state command waiting while a cut record
  write finishes, which catches `u_stats.command_busy` stuck at 0, and `make bench-assert` runs
  the bench with the RTL's 21 concurrent assertions, which sign-off's build leaves out
  (runs/function-4.rst).

**Release attempt of `52459c7`**: one `make signoff NUM_CORES=8` in the clone of the earlier
attempts, whose stages up to detailed routing have the same inputs as those of `60a1f2b`, so the
make ran again from the fill stage, with `--record` on both levels (3 h from the fill stage to
the end). After it, on the same build folder: the frozen block's sign-off again without the
pending row of the attempt before, whose miss was gone, and the ECO's `make eco-rewire` (added in
`ee04bff`, since the route had left 50 nets without wires), `make eco-final`, its sign-off and
its own checks again.

| item | limit | route-w3-16 (frozen) | eco-layout-14 (ECO) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, 28 passed | **PASS**, 29 passed |
| setup, slow / typical / fast | 0 ps | +4.6 / +136.5 / +178.1 ps | +11.1 / +134.9 / +175.7 ps |
| hold, fast | 0 ps | +0.6 ps | +2.2 ps |
| shift mode, `scan_en` timed | 0 ps | setup +4.62 ns from `scan_en`, hold +0.6 ps | setup +4.61 ns, hold +2.2 ps |
| port registers from the mean, slow / typical / fast | 47.05 ps | 33.4 / 27.4 / 25.8 ps | 33.2 / 27.3 / 27.1 ps |
| equivalence with synthesis and RTL | pass | pass | pass |
| core_clk latest register and skew, slow (plan) | 400 ps, 100 ps | 388.2 ps, 98.4 ps | 388.9 ps, 99.1 ps |
| SRAM input hold, fast (plan) | 13 ps | +14.08 ps (estimate) | +14.20 ps (estimate) |
| instances added or changed | under 2% | - | 764 of 1,351 (626 added, 6 removed, 3 resized, 129 reconnected) |
| IR drop, DRC, LVS | 3%, stock classes | 2.84%, pass, pass | 2.85%, pass, pass |

Every own check passes on both levels, each rejecting its bad input (runs/route-w3-16.rst,
runs/eco-layout-14.rst). `signoff run --release` on the same build folder, each level with its
own output folder, gave SIGNOFF PASS tct (29 passed) and SIGNOFF PASS tct_eco (30 passed), the
recorded figures compared and equal. **This is not a release run**: a release run starts from an empty build
folder, and this make kept route-w3-14's stages, so release 1.1 is not named and release 1.0
stays current. A release run of both levels from an empty build folder, at 8 threads, is
expected to take about 5.5 hours (release run 1.0 took 4 h 16 min, and the fill stage and the
ECO's rewire now add about 1.5 hours).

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
| instances added or changed | under 2% of the frozen design | 660 added, 1 resized and 11 removed: 672 against 1,312; reconnected instances were not counted then (the own count counts them since `60a1f2b`) |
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
review (`doc/design_review.rst`), the self-checking bench (12 runs, four of them with two to four tests each), constraints for both modes, the flow from RTL to GDS with the project's hooks, and the
sign-off of both levels in release run 1.0 (above). Since route-w3-6, far register groups more than 60 um from their
leaf take the leaf buffer's input (trial grt-w3-2), which brought the last late port register
inside its allowance, and the routed database gets a threshold swap for setup (19 cells to SLVT
in route-w3-7, setup -23.3 to +11.9 ps). The swap finds its cells in sessions of its own on a
copy of the database, because extraction inside the routing session once dropped router patches
(runs/vt-swap-1.rst, runs/eco-layout-5.rst).

Open:

- **Release 1.1** is not named: both levels pass sign-off and the own checks in the release
  attempt of `52459c7`, which was not a run from an empty build folder (above).
- **Release 1.0's own misses**: the core_clk insertion delay (408.8 ps against 400 ps), and in
  its ECO the core_clk skew (104.8 ps) and insertion delay (417.7 ps). runs/route-w3-8.rst and
  runs/eco-layout-9.rst trace them. Main's attempt meets all three (388.2 and 388.9 ps, skew
  98.4 and 99.1 ps), and the plan's SRAM input hold margin (+14.08 and +14.20 ps against
  13 ps, estimates on the typical-only SRAM views), which release 1.0 met with +0.11 ps only.
- `scripts/hold_count.tcl` counts only the cells named `holdN`, so the fill stage's 58 delay
  cells (`hold_routed_N`) are not in its figures; the run records give them apart.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,538 markers
  in route-w3-16 and 44,334 in eco-layout-14 (44,464 in release 1.0) in rules that stock blocks also break were not judged.
- Sign-off's `rtl` check rests on 20,000 random cycles for 139 compare points (`u_expect.insert_entry[56]`
  and on, CRC-32 trees), as its note says; `equiv` proves the final netlist against synthesis in full.
- The ECO's edit finds changed registers by random patterns, which cannot see a change behind a
  wide compare; such a change needs a cut or `--force`, and sign-off's `equiv` is what catches a
  miss (doc/eco_layout.rst).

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
shown to reject a bad layout (`tests/cases/layout_bad.tcl`). Sign-off builds the bench without
Verilator's `--assert`, so CI also runs `make bench-assert`, which builds the same bench with the
RTL's 21 concurrent assertions evaluated and needs BENCH PASS with no assertion fired in all twelve
runs, and `make bench-assert-bad`, which shows that check failing on a lost queue that overflows
(`tests/cases/bench_assert_bad.sed`). To stay near 20 minutes, CI places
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
core reset with its stream's record read back known) and `make bench-assert` (the bench with the
RTL's assertions, as in CI). It then builds the ECO on the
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
`6_final.odb` and routes it as the flow variant `eco` (`make eco-edit`, which also moves the
readers of the registers that `eco/tct_eco.cuts` names onto the patched net given there, then
`make eco-route`, which routes every signal net again from its global route, puts delay cells on
hold misses, routes again any signal net left without wires (`make eco-rewire`) and ends with
`make eco-final`, renaming nets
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
| `eco/` | the ECO's patch against the frozen RTL, model and bench, and the cut points of its layout edit |
| `tests/cases/` | the bad inputs that the own checks must reject |
