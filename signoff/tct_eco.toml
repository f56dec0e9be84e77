# DF and Identification ECO on the patched copy that 'make eco-src' writes
include = ["signoff/tct.limits.toml", "signoff/tct.power.toml"]
design = "$eco_src/design.json"

# ctl_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "ctl_clk"]]

# the copy's folder, the frozen run's work folder and the ECO's, which make passes in
[vars]
eco_src = "build/eco/src"
work = "build/flow"
eco_work = "build/eco"

[files]
synth = "$eco_work/flow/results/asap7/tct/base/1_2_yosys.v"
odb = "$eco_work/flow/results/asap7/tct/eco/6_final.odb"
gds = "$eco_work/flow/results/asap7/tct/eco/6_final.gds"

# M8 and M9 carry only the bump straps, and V7 and V8 only their vias, since signal
# routing ends at M7
[frozen]
start = "$work/results/asap7/tct/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# eco_cells bounds the cells added, resized and removed together at 2% of route-w3-6's
# 65,506 cells (1,310). Sign-off has no figure for reconnected instances, so the project's
# own count in scripts/eco_count.py ('make eco-count') compares the frozen and the ECO DEF
# and holds every instance added, removed, resized, moved or reconnected to 2% of the
# frozen design's instances.
[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "cells_resized"
max = 120

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_removed"
max = 1310

[[mode]]
name = "func"
sdc = ["constraints/tct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tct_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan, the chains are stitched after global placement, and the ECO's new flops join the chain of a neighbour on their clock leaf"

# Ports that the interface fixes or leaves unread (doc/interface.rst, ports table and
# MAC streams)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["tx_axis_tkeep[0]"]
reason = "every beat carries lane 0: tkeep is all ones, or lanes 0 to k-1 with k at least 1 on the last beat"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words, and address bits 1:0 are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "both resets are held released by case analysis while the chains shift"
