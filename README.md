# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![routed layout of route-w3-7](runs/route-w3-7-routed.png)

The picture is the routed layout of run route-w3-7 (macros, cells and signal wires, without the
power grid), which route-w3-8 reproduced exactly.

## Targets and results

**The frozen block `tct` is signed off: SIGNOFF PASS**, 28 checks passed, from run route-w3-8 and,
identically, route-w3-7. Run route-w3-8 is one `make signoff` in a clean worktree from an empty build
folder on a new machine, which built the block from synthesis to GDS, ran
`signoff run signoff/tct.toml --record` (SIGNOFF PASS, the locked limits found and compared) and the
own checks, and then built and signed off the ECO (below). It started at commit `59a3d9a`; once its
final stage had ended, make was started again at `ff39c77`, which changes only the order of the
sign-off part of the recipe, and found every stage up to date but the GDS merge (runs/route-w3-8.rst).
Its sign-off figures equal route-w3-7's to the last digit (`runs/signoff.csv` came out unchanged), so
the table below and the layout picture hold for both. Both modes were timed at the slow, typical
and fast corners with extracted parasitics. Figures that rest on the SRAMs' typical-only views are
estimates.

| item | target | result (route-w3-8, equal to route-w3-7) |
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

**The DF and Identification ECO `tct_eco` is signed off: SIGNOFF PASS**, 29 checks passed, from run
eco-layout-7 on route-w3-8's final database, with the locked limits found and compared
(runs/eco-layout-7.rst). Its synthesis, edit and detailed route ran inside route-w3-8's
`make signoff` at `ff39c77`, the route with every signal net routed again from its kept global
route (78 minutes, 0 violations). That run's ECO sign-off failed because the edit had given 19
scan link buffers and their nets the same names, which Yosys cannot read; `flow/scripts/eco_names.tcl`
(`make eco-final`, commit `10e6f47`) renames such nets on the routed database without moving a
wire, and `make signoff-eco` and `make eco-views` then ran again by hand on the result. The chip
uses the ECO's views.

| item | target | result (eco-layout-7) |
|---|---|---|
| setup, functional mode | 0 ps at 941 ps | +10.0 ps slow, +146.6 ps typical, +190.3 ps fast |
| hold, functional mode | 0 ps | +0.1 ps fast (the frozen SRAM write-data input, no margin), +4.5 ps typical, +5.3 ps slow |
| scan shift mode | 10 ns | setup +4.98 ns; hold +0.1 ps fast |
| port registers from the clock mean | 47.05 ps | 45.9 ps slow, 39.2 ps typical, 42.4 ps fast, all 875 within |
| clock slew at register pins | 60 ps, typical | 48.9 ps |
| signal slew and load | 320 ps, 23.04 fF | 310.5 ps slow; 17.1 fF |
| cells added, resized, removed | at most 1,310 (2% of route-w3-6's 65,506 cells, below 2% of route-w3-8's 65,623) | 636, 2 and 12: 650 (own count the same) |
| cells | - | 60,091 after synthesis, 66,247 placed |
| frozen ports, pins and order, outline, supply layers | unchanged | 0 changes each |
| power on the workload | - | 119.7 mW at the typical corner (estimate, as above) |
| static IR drop | 3% per rail | VDD 2.82%, VSS 2.50% |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC 0 beyond the stock classes (44,180 stock markers); LVS passes |
| bench, coverage, mutants of the patched copy | pass | pass: lines 99.8%, branches 98.9%, mutants 100% |
| own checks of the ECO | pass | cell count, reset check on the patched copy and the synthesis reuse check pass, each rejecting its bad input; views built. Run by hand after sign-off: check_targets fails on core_clk skew 104.5 ps (100) and insertion 417.4 ps (400) at the slow corner; scan shift fails its share rule (chain 5 holds 715 flops, 720.5 the share, 4 allowed), so its shift simulation did not run |

Release 1.0 is not named. Both levels pass sign-off, and `signoff run --release` on the same
databases passed for each (`tct` 29 checks, `tct_eco` 30, the recorded figures compared), but no single `make signoff` has yet run at
one commit from a clean checkout through both levels: the frozen stages of route-w3-8 read the
same files as at the current commit, while the ECO's final stage was added after its route. The
current commit's `make signoff` runs all of it in one go (about four hours), and has not
been run yet.

## Status

Closed in this state: the specification with the cases of both plan reviews and of the ECO's
review (`doc/design_review.rst`), the self-checking bench (12 runs, one of them two reset
tests), constraints for both modes, the flow from RTL to GDS with the project's hooks, and the
sign-off of the frozen block and of the ECO above. Since route-w3-6, far register groups more than 60 um from their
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
  SRAM clock feeds (runs/route-w3-8.rst). Fixing either means a new frozen layout, which was not
  run.
- Hold at the fast corner is met with 0.1 ps of margin in both levels, on a `u_stats` register into an SRAM
  write-data input. The flow's own fast-corner estimate read -4.5 ps there, so its repair
  stopped short.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,464 markers
  in rules that stock blocks also break were not judged.
- The ECO's layout misses the plan's core_clk skew (104.5 ps against 100 ps) and insertion delay
  (417.4 ps against 400 ps) at the slow corner, and its chains fail the scan shift script's share
  rule (chain 5 holds 715 flops, the others 720 or 721), so the ECO's chains were not
  shift-simulated; `make signoff` runs neither check on the ECO (runs/eco-layout-7.rst).
- Release 1.0 (see above): one clean `make signoff` at one commit through both levels.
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
block metal on the reserved M7 tracks, skew and insertion delay of both trees against the plan's targets, pin sides and order),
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
`make signoff` runs it with its bad input after the ECO's layout and sign-off.

The ECO is laid into the frozen routed database, not run through the flow again
(`doc/eco_layout.rst`). After `make eco-src` has written the patched copy, `make eco-synth`
synthesizes it with the frozen settings and hands the registers whose logic is unchanged the
frozen run's gates, checked by simulation against the new mapping (`make eco-synth-bad` shows the
check failing on an inverted gate), `make eco-layout` edits the patch into the frozen
`6_final.odb` and routes it as the flow variant `eco` (`make eco-edit`, then `make eco-route`, which
routes every signal net again from its global route and ends with `make eco-final`, renaming nets
that share a cell's name before the final database and GDS), and `make signoff-eco` runs `signoff run signoff/tct_eco.toml --record` and `make eco-count`, which holds the cells added, resized and
removed to 2% of the frozen design and is shown to reject a larger change in CI.

| folder | contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC for the functional and scan-shift modes, and for the timing views |
| `flow/` | flow settings, the floorplan, pin, power grid, scan, placement and clock tree hooks, and the ECO stage |
| `signoff/` | the sign-off configurations of the block and the ECO, the locked limits, the bump feed points and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table, integration notes and the ECO layout method (`eco_layout.rst`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the own checks, the hand-off view script, the layout picture script, a latency what-if on a routed database (`latency_whatif.tcl`, analysis only, no check), the digest terms of the DF and Identification ECO and the design description of its patched copy |
| `eco/` | the ECO's patch against the frozen RTL, model and bench |
| `tests/cases/` | the bad inputs that the own checks must reject |
