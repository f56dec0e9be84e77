# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![routed layout of route-w3-5](runs/route-w3-5-routed.png)

The picture is the routed layout of run route-w3-5 (macros labelled, cells, signal wires, no
power grid).

## Targets and results

**The design is not signed off.** The sign-off run of record is `signoff run
signoff/tct.toml --record` on run route-w3-5, which `make signoff` built in a clean clone from
an empty build folder at commit `7783dab` (the RTL frozen at `211b897` with the changes made
since, each with its reason in its commit). Its final report was written again from the same
routed database at commit `8fb9268`, after a repair stage inside the final report had been tried
and dropped (runs/route-w3-5.rst). The sign-off run and the own checks were started by hand on
that database, from the main checkout, so no single `make signoff` has yet run end to end. Both
modes were timed at the slow, typical and fast corners
with extracted parasitics. The run ended SIGNOFF OPEN: 25 checks passed, and slack, clocks and
electrical are open on the rows of `signoff/pending`, each with its figure and cause. Figures
that rest on the SRAMs' typical-only views are estimates.

| item | target | result (route-w3-5) |
|---|---|---|
| setup, functional mode | 0 ps at 941 ps | -8.6 ps slow (2 endpoints, TNS -0.0125 ns), +141.6 ps typical, +174.8 ps fast |
| hold, functional mode | 0 ps | +4.5 ps fast, +7.4 ps typical, +8.9 ps slow |
| scan shift mode | 10 ns | setup +5.03 ns; hold +4.5 ps fast |
| port registers from the clock mean | 47.05 ps | 47.7 ps slow (10 of 875), 50.1 ps typical (31), 52.0 ps fast (39); ctl_clk passes |
| clock slew at register pins | 60 ps, typical | 67.6 ps at 1 of 11,075 pins |
| signal slew | 320 ps | 47 pins over at the slow corner, 356 ps, all on one reset fan-out net |
| core_clk tree skew | 100 ps slow, 75 ps fast (plan) | 108.7 ps slow, 80.9 ps fast |
| ctl_clk tree skew | 100 ps slow, 75 ps fast (plan) | 46.2 ps slow, 34.6 ps fast |
| insertion delay, latest register | 400 ps slow (plan) | core_clk 418.7 ps (mean 358.1), ctl_clk 385.6 ps (mean 368.0) |
| cells | about 50,000 | 56,113 after synthesis (52,455 logic); 64,859 placed, of which 5,178 hold buffers |
| utilization (cells and macros over the core) | 52% at floorplan | 52.2% at floorplan, 55.2% final |
| SLVT share | at most 25% | 4.7% |
| reserved M7 tracks | no block metal | none on the 989 tracks |
| pins | sides and order of the plan | 583 west, 150 north, 33 south, in order |
| core and die | fixed at freeze | core 185.598 x 241.920 um, die 189.918 x 246.240 um (46,765 um2) |
| power on the workload | - | 119.7 mW at the typical corner: 111.9 mW the SRAMs (70 mW their stated 4 and 6 mW each, the rest their Liberty's own), 7.8 mW the cells (estimate) |
| static IR drop | 3% per rail | VDD 2.81% (19.7 mV), VSS 2.48% (17.4 mV) |
| throughput | at most 3 cycles between inserts and lookups | 3 and 3, 0.45% refused |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC deck 0 beyond the stock classes (44,646 stock markers); LVS passes |
| bench, coverage, mutants, gate-level simulation | pass | pass: lines 99.8%, branches 98.9%, mutants 100% |
| own checks | pass | views, scan shift (16 chains), reset check pass; check_targets fails on the three core_clk targets above; each check rejects its bad input |

## Status

Closed in this state: the specification with the cases of both plan reviews and of the ECO's
review (`doc/design_review.rst`), the self-checking bench (12 runs, one of them two reset
tests), constraints for both modes, the flow from RTL to GDS with the project's hooks, and the
sign-off run of record above. Since route-w3-4 the slot select register of `u_gen` has a copy
per field slice (setup -32.7 -> -8.6 ps), long clock feeds to leaf buffers get a repeater
halfway, and repair after global routing keeps 15 ps of hold margin (hold -1.0 -> +4.5 ps).

The DF and Identification ECO passes its function checks on the patched copy of the current RTL
(runs/eco-function-1.rst and `make eco-function`). Its layout stage routed to 0 violations on
route-w3-4's database (runs/eco-layout-2.rst), and on route-w3-5's database it passed the edit
and was in its second detailed route, after a DRT-1231 stop, when the runs ended
(runs/eco-layout-3.rst). No ECO layout has a final database, sign-off, cell count or views yet. Release 1.0 has not been named, since neither level passes
sign-off.

Open:

- Setup -8.6 ps on one `ctl_clk` to `core_clk` command read path that carries three HB4 hold
  cells placed for the fast corner. No repair on the routed wires exists yet: tried inside the
  final report, its extraction re-encoded the wires and broke LVS and DRC, and its detailed
  route did not converge (runs/route-w3-5.rst). It needs a stage of its own that routes in a
  fresh session.
- Port registers 0.7 to 5 ps over the allowance, the transmit registers at the north-west
  corner. Three attempts missed (leaf moves and lifts, halfway repeaters on long feeds,
  repeaters again after each lift in cts-w3-10); a feed of their own from the clock root, or an
  output register slice, is still to try. The core_clk skew and insertion targets miss for the
  same leaves.
- Clock slew 67.6 ps at one register pin and signal slew on one reset fan-out net of 86 loads,
  both new in route-w3-5 and not traced further.
- Hold buffer counts before route-w3-5 were first taken from the resizer's log lines, which
  leave out part of the HB cells. The final databases hold 3,553 (route-w3-1) and 4,668
  (route-w3-4), not 1,878 and 1,782 (runs/README.rst).
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,646
  markers in rules that stock blocks also break were not judged.
- The ECO's layout sign-off and its instance count against 2% of the frozen design (Plan design
  review, rows E2, E3 and E6).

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
frozen database and signs it off (below), and fails at the end if any part failed. The block is
one flat level, so its flat timing is `signoff`'s own and no separate flat timing run exists.

The DF and Identification ECO (Gniezno-TCT plan, section DF and Identification ECO) leaves the
frozen files alone. Its RTL, model and bench changes are the patch `eco/tct_eco.patch`.
`make eco-src` copies the sources to `build/eco/src` (or `ECO_SRC`) and applies the patch there,
failing on any reject, and `make eco-function` runs the function checks on that copy through
`signoff/tct_eco.toml`. `make eco-reset-xcheck` runs the reset check on the copy's RTL, and
`make signoff` runs it with its bad input before the ECO's synthesis.

The ECO is laid into the frozen routed database, not run through the flow again
(`doc/eco_layout.rst`). After `make eco-src` has written the patched copy, `make eco-synth`
synthesizes it with the frozen settings, `make eco-layout` edits the patch into the frozen
`6_final.odb` and routes it as the flow variant `eco`, and `make signoff-eco` runs
`signoff run signoff/tct_eco.toml` and `make eco-count`, which holds the cells added, resized and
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
| `scripts/` | the own checks, the hand-off view script, the layout picture script, the digest terms of the DF and Identification ECO and the design description of its patched copy |
| `eco/` | the ECO's patch against the frozen RTL, model and bench |
| `tests/cases/` | the bad inputs that the own checks must reject |
