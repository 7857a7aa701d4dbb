include = "signoff/vanth_stb.limits.toml"
design = "build/eco/src/design.json"
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/eco/synth/vanth_stb.v"
def = "build/eco/final/vanth_stb.def"
gds = "build/eco/final/vanth_stb.gds"

# The released layout, rebuilt by make from the released RTL and scripts
[frozen]
start = "build/final/vanth_stb.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
# Gates left dead by the replaced next states, then the three new registers on their clock gates' trees
except = ["_056241_", "_062814_", "_063497_", "_064023_", "_064024_", "_083001_", "_084888_", "_084889_",
  "u_cfg.no_forward_q$_DFFE_PP_", "u_load0.match_refused$_DFF_P_", "u_load1.match_refused$_DFF_P_"]
reason = "NO_FORWARD is added as a functional ECO on the routed release 1.0 layout. The eight gates drove only the old next states of u_cfg.rdata_q[1], u_load1.match_retry and u_load1.read_drain_wanted and are removed as dead. The three registers are the new CTRL bit and the two refusal flops, each on a leaf of its own clock gate's tree. Fill cells under the new cells are removed and the gaps refilled, as build/eco/reports/patch.txt lists."

# Bounds of the change
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/vanth_stb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vanth_stb_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer of the configuration domain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of clk_core and clk_cfg in one chain"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word aligned and no register has a bit above 15, so these bits and strobes carry nothing"
