# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![routed layout of route-w3-6](runs/route-w3-6-routed.png)

The picture is the routed layout of run route-w3-6 (macros, cells and signal wires, without the
power grid).

## Targets and results

**The design is not signed off.** The run of record is route-w3-6: one `make signoff` in a clean
worktree at commit `7f00c73`, from an empty build folder, which built the block from synthesis to
GDS, ran `signoff run signoff/tct.toml --record` (the locked limits were found and compared) and
the own checks, and then built the ECO. Both modes were timed at the slow, typical and fast
corners with extracted parasitics. The block's run ended SIGNOFF FAIL: 25 checks passed, slack is
open on one setup path, and clocks and electrical failed on one port register and on pending
rows of route-w3-5 that no longer matched anything, which are now removed. Every miss stands in
`signoff/pending` with its figure and cause. Figures that rest on the SRAMs' typical-only views
are estimates.

| item | target | result (route-w3-6) |
|---|---|---|
| setup, functional mode | 0 ps at 941 ps | -6.4 ps slow (1 endpoint), +136.3 ps typical, +170.7 ps fast |
| hold, functional mode | 0 ps | +6.5 ps fast, +12.1 ps typical, +14.9 ps slow |
| scan shift mode | 10 ns | setup +4.97 ns; hold +6.5 ps fast |
| port registers from the clock mean | 47.05 ps | 65.5 ps slow and 48.9 ps typical at 1 of 875 (`u_rx.age_high_borrowed[0]`), fast passes; ctl_clk passes |
| clock slew at register pins | 60 ps, typical | 51.8 ps |
| signal slew | 320 ps | passes |
| core_clk tree skew | 100 ps slow, 75 ps fast (plan) | 120.5 ps slow, 73.3 ps fast |
| ctl_clk tree skew | 100 ps slow, 75 ps fast (plan) | 44.2 ps slow, 33.5 ps fast |
| insertion delay, latest register | 400 ps slow (plan) | core_clk 434.2 ps (mean 362.1), ctl_clk 384.3 ps (mean 368.1) |
| cells | about 50,000 | 56,113 after synthesis (52,455 logic); 65,506 placed, of which 5,212 hold buffers |
| utilization (cells and macros over the core) | 52% at floorplan | 52.2% at floorplan, 55.4% final |
| SLVT share | at most 25% | 5.0% |
| reserved M7 tracks | no block metal | none on the 989 tracks |
| pins | sides and order of the plan | 583 west, 150 north, 33 south, in order |
| core and die | fixed at freeze | core 185.598 x 241.920 um, die 189.918 x 246.240 um (46,765 um2) |
| power on the workload | - | 119.7 mW at the typical corner: 111.9 mW the SRAMs (70 mW their stated 4 and 6 mW each, the rest their Liberty's own), 7.8 mW the cells (estimate) |
| static IR drop | 3% per rail | VDD 2.81% (19.7 mV), VSS 2.48% (17.4 mV) |
| throughput | at most 3 cycles between inserts and lookups | 3 and 3, 0.45% refused |
| routing, DRC, LVS | no violation beyond a stock block's | router 0; DRC deck 0 beyond the stock classes (44,428 stock markers); LVS passes |
| bench, coverage, mutants, gate-level simulation | pass | pass: lines 99.8%, branches 98.9%, mutants 100% |
| own checks | pass | views, scan shift (16 chains), reset checks pass; check_targets fails on core_clk skew and insertion at the slow corner; each check rejects its bad input |

The ECO (eco-layout-4, built on route-w3-6's database in the same `make signoff`) ended SIGNOFF
FAIL: setup -68.2 ps at 8 endpoints on a frozen path, hold -13.2 ps at the fast corner, 25 clock
pins at 68.1 ps, the same port register, an equivalence check with 113 undecided registers, and
no recorded row. Its detailed route was retried inside the session that had stopped on DRT-1231
and never converged (5,379 router violations), so the layout is not taken as clean although
sign-off's routing, DRC and LVS checks passed on it. `make eco-count` and the ECO's views did not
run. Release 1.0 is not named.

## Status

Closed in this state: the specification with the cases of both plan reviews and of the ECO's
review (`doc/design_review.rst`), the self-checking bench (12 runs, one of them two reset
tests), constraints for both modes, the flow from RTL to GDS with the project's hooks, and the
run of record above. Since route-w3-5 the far registers of a clock leaf get one buffer per group
within 20 um, and repair after global routing keeps 15 ps of setup margin, 20% of the slew limit
and at most 64 loads a net (trial grt-w3-1). Signal and clock slew now pass, the transmit port
registers are within the allowance at every corner, and setup went from -8.6 to -6.4 ps. The
four-state reset check now looks a frame up right after a core reset, on the frozen RTL and on
the ECO's copy (runs/eco-xcheck-1.rst).

Open:

- Setup -6.4 ps on one `ctl_clk` to `core_clk` path into the write data of the transmit state
  SRAM, which carries four HB4 hold cells placed for the SRAM's input hold. A repair on the
  routed wires needs a stage of its own that routes in a fresh session (runs/route-w3-5.rst), or
  the hold cells belong on the SRAM branch only.
- One port register, `u_rx.age_high_borrowed[0]`, 65.5 ps from the mean. It sits 110 um from
  the rest of its gated clock's registers, behind a far-group buffer on a long feed. A clock
  gate of its own beside it is still to try. The core_clk skew and insertion targets of the plan
  miss at the slow corner (120.5 and 434.2 ps); the latest registers' feeds were not traced.
- The ECO: its route retry must run in a fresh session from the edit's database, and
  `make signoff-eco` must record; then the ECO's sign-off, cell count and views (runs/eco-layout-4.rst).
- The DRC deck ran on 95 of the die's 475 windows, as sign-off samples them, and 44,428 markers
  in rules that stock blocks also break were not judged.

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
`make signoff` runs it with its bad input after the ECO's layout and sign-off.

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
