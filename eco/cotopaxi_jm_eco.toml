include = "signoff/cotopaxi_jm.limits.toml"
design = "eco/design.json"
patience = 4
# clk_cfg is clk_core divided by two at the chip's PLL, with rising edges aligned.
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
stage = "6_final"
tree = "build/eco"

[files]
synth = "$tree/flow/1_2_yosys.v"
odb = "$tree/flow/$stage.odb"
gds = "$tree/flow/6_final.gds"

# RELEASE 1.2 ECO
# The change starts from release 1.1's final database. Only the cells that the change adds,
# removes or resizes may differ in placement, and only its new flops in the clock tree.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_csr/alarm_mask*", "u_csr/cmd_sel*10*", "u_csr/_*_", "u_hist1._2927_", "u_hist2._2927_"]
reason = "release 1.2 adds ALARM_MASK and its write select as five new scan flops on a clk_core leaf net; the released cones of the changed csr registers lose their dead gates, which carry the synthesis numbering u_csr/_N_, and two gates of histogram engines 1 and 2 whose only load was the released read mux"

# ECO TARGETS
# Bounds from the second run of the ECO stages (runs/eco_release12.rst) with room for its timing
# repair; doc/spec.rst (Release 1.2 ECO, Targets of the ECO) gives the reason of each.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1600

[[mode]]
name = "func"
sdc = ["constraints/cotopaxi_jm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cotopaxi_jm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and scan_out is tied low in the RTL"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1 and 0"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.snap_toggle", "u_lane*.core_ack", "u_lane*.core_req", "u_lane*.lane_ack", "u_lane*.lane_req", "u_lane*.rd_ptr_gray", "u_lane*.wr_ptr", "u_lane*.wr_ptr_gray"]
reason = "Gray buffer pointers, the snapshot toggle and the reset request and acknowledge levels, each through a two-flop synchronizer; synthesis merges the Gray pointer's top bit with the binary one"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.buffer_word"]
to = ["u_lane*.pop_word"]
reason = "buffer words are captured only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_lane*_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously at its own two-flop reset synchronizer"
