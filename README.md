# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![routed layout of eco-layout-15](runs/eco-layout-15-routed.png)

The picture is the routed layout of run eco-layout-15, the DF and Identification ECO of release
1.1, which goes to silicon (macros, cells and signal wires, without the power grid). The frozen
block's layout is runs/route-w3-17-routed.png.

## Release 1.1

**Release 1.1 is commit `dce2240`, and its ECO layout is the design that goes to silicon.**
Release run 1.1 is one `make signoff NUM_CORES=8` at that commit, in a clean clone from an empty
build folder, without a stop or a stage run by hand (runs/route-w3-17.rst,
runs/eco-layout-15.rst). It rebuilt both levels to GDS, ran `signoff run --record` on each and
every own check, and took 6 h 28 min. In it:

- the frozen block `tct` (route-w3-17): **SIGNOFF PASS**, 28 checks passed;
- the DF and Identification ECO `tct_eco` (eco-layout-15), the design that goes to silicon:
  **SIGNOFF PASS**, 29 checks passed;
- every own check passed on both levels, and each rejected its bad input;
- `signoff run --release` on the same build folder, run after the make with its own output
  folder for each level, gave SIGNOFF PASS tct (29 passed) and SIGNOFF PASS tct_eco (30 passed),
  the recorded figures compared and equal.

The plan's targets that sign-off does not judge (insertion delay and skew of both trees, the SRAM
input hold margin, SLVT share, the reserved M7 tracks and the pin order) are met on both levels,
as `check_targets` measures them. Release 1.0 (`3e92d9c`) is superseded. Its records are
runs/route-w3-10.rst and runs/eco-layout-9.rst, and the port faults that it has are in
runs/function-3.rst.

## Targets and results

The tables give release run 1.1's figures. Both modes were timed at the slow, typical and fast
corners with extracted parasitics. Figures that rest on the SRAMs' typical-only views are
estimates.

**The frozen block `tct`**: route-w3-17.

| item | target | result (route-w3-17) |
|---|---|---|
| setup, functional mode | 0 ps at 941 ps | +4.6 ps slow (a `u_stats` SRAM write-data input behind a delay cell, an estimate), +136.5 ps typical, +178.1 ps fast |
| hold, functional mode | 0 ps | +0.6 ps fast, +11.0 ps typical, +26.0 ps slow |
| scan shift mode | 10 ns | setup +4.62 ns (from `scan_en`); hold +0.6 ps fast |
| port registers from the clock mean | 47.05 ps | core_clk 33.4 ps slow, 27.4 ps typical, 25.8 ps fast, all 878 within; ctl_clk 28.3 ps against 94.1 ps |
| clock slew at register pins | 60 ps, typical | 34.9 ps |
| signal slew and load | 320 ps, 23.04 fF | 313.4 ps slow, 253.0 ps typical; 17.8 fF |
| core_clk latest register and skew | 400 ps, 100 ps slow, 75 ps fast (plan) | 388.2 ps (mean 338.4 ps), 98.4 ps slow; 64.8 ps fast |
| ctl_clk latest register and skew | 400 ps, 100 ps slow, 75 ps fast (plan) | 380.5 ps (mean 355.6 ps), 53.3 ps slow; 40.3 ps fast |
| SRAM input hold, fast | 13 ps (plan) | +14.08 ps (estimate) |
| cells | about 50,000 | 57,136 after synthesis (53,470 logic, 11,596 registers); 67,568 placed, of which 6,101 hold buffers and 58 delay cells of the fill stage |
| utilization (cells and macros over the core) | 52% at floorplan | 52.7% at floorplan, 56.1% final |
| SLVT share | at most 25% | 6.7% (4,556 cells) |
| reserved M7 tracks | no block metal | none on the 989 tracks |
| pins | sides and order of the plan | 583 west, 150 north, 33 south, in order |
| core and die | fixed at freeze | core 185.598 x 241.920 um, die 189.918 x 246.240 um (46,765 um2) |
| power on the workload | - | 120.9 mW at the typical corner, of which 111.9 mW the SRAMs (estimate) |
| static IR drop | 3% per rail | VDD 2.84% (19.9 mV), VSS 2.64% (18.5 mV) |
| throughput | at most 3 cycles between inserts and lookups | 3 and 3, 0.45% refused |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC 0 beyond the stock classes (44,538 stock markers); LVS passes |
| bench, coverage, mutants, gate-level simulation | pass | pass: lines 100%, branches 99.1%, mutants 100% (30 of 30) |
| own checks | pass | views, check_targets, scan shift (16 chains of 751 or 752 flops and 540 each for ctl_clk), scan order, reset check, hold count and bench assertions pass, each rejecting its bad input |

**The DF and Identification ECO `tct_eco`**: eco-layout-15, laid into route-w3-17's final
database.

| item | target | result (eco-layout-15) |
|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, 29 checks |
| setup, functional mode | 0 ps at 941 ps | +11.1 ps slow, +134.9 ps typical, +175.7 ps fast |
| hold, functional mode | 0 ps | +2.2 ps fast, +13.6 ps typical, +26.2 ps slow |
| scan shift mode | 10 ns | setup +4.61 ns (from `scan_en`); hold +2.2 ps fast |
| port registers from the clock mean | 47.05 ps | core_clk 33.2 ps slow, 27.3 ps typical, 27.1 ps fast, all 878 within |
| clock slew at register pins | 60 ps, typical | 34.5 ps |
| signal slew and load | 320 ps, 23.04 fF | 312.2 ps slow; 17.9 fF |
| core_clk latest register and skew | 400 ps, 100 ps slow, 75 ps fast (plan) | 388.9 ps (mean 339.2 ps), 99.1 ps slow; 65.0 ps fast |
| SRAM input hold, fast | 13 ps (plan) | +14.20 ps (estimate) |
| instances added or changed | under 2% of the frozen design | 764 against 1,351: 626 added, 6 removed, 3 resized, 129 reconnected |
| cells | - | 60,355 after synthesis; 11,688 flops; 68,188 placed |
| frozen ports, pins and order, outline, supply layers | unchanged | 0 changes each (frozen check passes) |
| power on the workload | - | 121.0 mW at the typical corner (estimate, as above) |
| static IR drop | 3% per rail | VDD 2.85% (19.9 mV), VSS 2.62% (18.4 mV) |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC 0 beyond the stock classes (44,334 stock markers); LVS passes |
| bench, coverage, mutants of the patched copy | pass | pass |
| scan chains | within 4 flops of the even share, shift simulation | 757 to 759 flops on chains 0 to 13, 540 on 14 and 15; SCAN SHIFT PASS |
| own checks of the ECO | pass | check_targets, cell count, reset check on the patched copy, synthesis reuse check, scan shift and hold count pass, each rejecting its bad input; views built |

## Status

Closed in this state: the specification with the cases of both plan reviews and of the ECO's
review (`doc/design_review.rst`), the self-checking bench (12 runs, four of them with two to four
tests each), constraints for both modes, the flow from RTL to GDS with the project's hooks, the
ECO, and the sign-off of both levels in release run 1.1 (above).

Open:

- `scripts/hold_count.tcl` counts only the cells named `holdN`, so the fill stage's 58 delay
  cells (`hold_routed_N`) are not in its figures. The run records give them apart.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,538 markers
  in route-w3-17 and 44,334 in eco-layout-15 in rules that stock blocks also break were not judged.
- Sign-off's `rtl` check rests on 20,000 random cycles for 139 compare points (`u_expect.insert_entry[56]`
  and on, CRC-32 trees), as its note says. `equiv` proves the final netlist against synthesis in full.
- The ECO's edit finds changed registers by random patterns, which cannot see a change behind a
  wide compare. Such a change needs a cut or `--force`, and sign-off's `equiv` is what catches a
  miss (doc/eco_layout.rst).
- Fast-corner hold is met by 0.6 ps in the frozen block and 2.2 ps in the ECO, and the SRAM input
  hold margin by about 1 ps, on typical-only SRAM views. No flat timing of the block inside the
  chip was run here.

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
