# Gniezno-TCT

Gniezno-TCT is the IPv6/IPv4 translation conformance engine of a network test ASIC. It sends
frames from 256 stream templates to a stateless translator under test, works out what a correct
translator (RFC 7915 with RFC 6052 address mapping) must return, and checks every frame that comes
back against a hashed table of expectations. Per stream it counts good, lost, reordered, duplicate,
mismatched, corrupted and MAC-errored frames and keeps their latency. It is one flat ASAP7 block,
`tct`, clocked at 1.0625 GHz, with 14 SRAM macros at the chosen three table ways.

![placed layout of cts-w3-4](runs/cts-w3-4-placed.png)

The picture is the placement of the frozen RTL (run cts-w3-4; macros green, cells grey, no
power grid). No routed layout of the frozen RTL exists yet.

## Targets and results

The design is not signed off, and no whole `signoff run` has been made of it: the frozen RTL has
not yet been routed, so no final database or GDS exists for the run to read. The RTL is frozen at
commit `211b897` (one change since, with its reason in the commit). Each figure names the run that
made it (records under `runs/`). Timing before routing comes from OpenSTA with the sign-off SDC
and placement parasitics, one corner at a time; figures that rest on the SRAMs' typical-only views
are estimates.

| item | target | result | run |
|---|---|---|---|
| core_clk, functional mode | 941 ps | setup -61.0 ps (TNS -1.17 ns) at the slow corner after the clock tree | cts-w3-6 |
| hold, functional mode | 0 ps | -22.6 ps (TNS -0.11 ns) at the fast corner after the clock tree | cts-w3-6 |
| ctl_clk | 1,882 ps | setup +13.6 ps at the slow corner after the clock tree | cts-w3-6 |
| asynchronous reset inputs | 941 ps | +23.4 ps to the synchronizers at the slow corner | cts-w3-6 |
| cells | about 50,000, at most 100,000 | 54,074 with 14 macros after synthesis (50,471 without buffers and ties) | RTL freeze synthesis |
| cell area | - | 8,536 um2 with scan (synthesis), 10,339 um2 after the tree and 14,398 hold buffers | RTL freeze, cts-w3-6 |
| core and die | 52% at 1.3:1 | core 185.598 x 241.920 um (51.9%), die 189.918 x 246.240 um | RTL freeze |
| mean cycles between inserts | at most 3.0 | 3 | function-1 |
| mean cycles between lookups | at most 3.0 | 3 | function-1 |
| bench, mutants, coverage | pass | 12 runs pass; mutants and coverage pass in CI | function-2 |
| routing, DRC, IR drop, power, GDS | sign-off limits | not yet run on the frozen RTL | - |

## Status

Closed in this state: the specification (`doc/plan.rst`, `doc/interface.rst`) with the cases of
both plan reviews (`doc/design_review.rst`), every unit at full size with `WAYS` = 3, the
self-checking bench (12 runs, mutants and coverage in CI), constraints for both modes, the flow
through the clock tree with the project's own hooks (SRAM clocks hung on the register tree, clock
gates balanced by their registers' arrival, ctl_clk delayed to the core_clk mean), the project's
own checks (scan shift simulation, four-state reset simulation, layout targets), the hand-off view
target, and the RTL freeze with its outline (core 185.598 x 241.920 um, die 189.918 x 246.240 um).

Open:

- Routing, the final database, GDS and the whole `signoff run` of the frozen RTL. The global route of
  cts-w3-6 (route-w3-2) had no overflow, with setup at -82.3 ps in the flow's own report after its
  repair; detailed routing was started and not finished. Routing of an earlier RTL showed
  20,958 violations after the first detailed-routing pass, most on M2, and the global-routing
  adjustments now keep half of M2 free; whether that is enough has not been run.
- Setup at the slow corner after the tree: -61.0 ps, at the enables of clock gates (a gate's clock
  input is early by construction) and at the statistics entry records (cts-w3-6).
- Hold: 14,398 hold buffers, most on scan inputs and SRAM write data; the ctl_clk gates are
  balanced against the core_clk mean rather than their own clock's (cts-w3-6 record).
- A receive-state command never passes a queued lost event of its own stream, so it can wait
  without bound (found by reasoning; listed in `doc/interface.rst`).
- The project's own layout checks (`make views`, `make check-targets`, `make scan-shift`) have
  not been run on a routed database of the frozen RTL; `make reset-xcheck` passes on the RTL.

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
`signoff run signoff/tct.toml`, and then the project's own checks, each with a bad input that must
fail it: `make views` (GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC
and the pin order file under `build/views/`), `make check-targets` (utilization, SLVT share, no
block metal on the reserved M7 tracks, clock latency of both trees, pin sides and order),
`make scan-shift` (a shift simulation through all 16 chains of the final netlist) and
`make reset-xcheck` (no control output unknown after reset). The block is one flat level, so its
flat timing is `signoff`'s own and no separate flat timing run exists.

| folder | contents |
|---|---|
| `rtl/` | the block's SystemVerilog, one module per file |
| `tb/`, `model/` | the top-level testbench, its reference model, and the benches of the own checks |
| `constraints/` | SDC for the functional and scan-shift modes, and for the timing views |
| `flow/` | flow settings and the floorplan, pin, power grid, scan, placement and clock tree hooks |
| `signoff/` | the sign-off configuration, its locked limits, the bump feed points and the pending list |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the own checks, the hand-off view script and the layout picture script |
| `tests/cases/` | the bad inputs that the own checks must reject |
