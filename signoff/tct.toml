# The bump feed points come from the power grid script ('make power-sources')
include = ["signoff/tct.limits.toml", "signoff/tct.power.toml"]
design = "design.json"

# ctl_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "ctl_clk"]]

# the flow's work folder, which make passes in
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/tct/base/1_2_yosys.v"
odb = "$work/results/asap7/tct/base/6_final.odb"
gds = "$work/results/asap7/tct/base/6_final.gds"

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
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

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
