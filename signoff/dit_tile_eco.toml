# Dhahran-DIT release 1.1, the functional ECO on release 1.0's routed database
include = "signoff/dit_tile.limits.toml"
design = "build/eco/design.json"
patience = 4
# the two clocks come from one source, axi_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/dit_tile_eco/1_synth.v"
odb = "build/dit_tile_eco/6_final.odb"
gds = "build/dit_tile_eco/6_final.gds"

# The patch adds cells in free sites and moves none, so the base's layout stands except the new
# flops on the counters' clock leaves: PACK_STALL_CYCLES (entry 7), GRAD_STALL_CYCLES (entry 8)
# and their two event flops.
[frozen]
start = "build/dit_tile/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "counter_values[224]_reg", "counter_values[225]_reg", "counter_values[226]_reg", "counter_values[227]_reg",
  "counter_values[228]_reg", "counter_values[229]_reg", "counter_values[230]_reg", "counter_values[231]_reg",
  "counter_values[232]_reg", "counter_values[233]_reg", "counter_values[234]_reg", "counter_values[235]_reg",
  "counter_values[236]_reg", "counter_values[237]_reg", "counter_values[238]_reg", "counter_values[239]_reg",
  "counter_values[240]_reg", "counter_values[241]_reg", "counter_values[242]_reg", "counter_values[243]_reg",
  "counter_values[244]_reg", "counter_values[245]_reg", "counter_values[246]_reg", "counter_values[247]_reg",
  "counter_values[248]_reg", "counter_values[249]_reg", "counter_values[250]_reg", "counter_values[251]_reg",
  "counter_values[252]_reg", "counter_values[253]_reg", "counter_values[254]_reg", "counter_values[255]_reg",
  "counter_values[256]_reg", "counter_values[257]_reg", "counter_values[258]_reg", "counter_values[259]_reg",
  "counter_values[260]_reg", "counter_values[261]_reg", "counter_values[262]_reg", "counter_values[263]_reg",
  "counter_values[264]_reg", "counter_values[265]_reg", "counter_values[266]_reg", "counter_values[267]_reg",
  "counter_values[268]_reg", "counter_values[269]_reg", "counter_values[270]_reg", "counter_values[271]_reg",
  "counter_values[272]_reg", "counter_values[273]_reg", "counter_values[274]_reg", "counter_values[275]_reg",
  "counter_values[276]_reg", "counter_values[277]_reg", "counter_values[278]_reg", "counter_values[279]_reg",
  "counter_values[280]_reg", "counter_values[281]_reg", "counter_values[282]_reg", "counter_values[283]_reg",
  "counter_values[284]_reg", "counter_values[285]_reg", "counter_values[286]_reg", "counter_values[287]_reg",
  "u_counters.count_event[7]_reg", "u_counters.count_event[8]_reg",
]
reason = "the new event and counter flops are sinks added to the counters' clock leaves"

# Targets of the patch, set from the plan: 66 flops, two 32-bit incrementers with clear, the read
# and response terms and 34 joining gates, with room for hold repair
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[mode]]
name = "func"
sdc = ["constraints/dit_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dit_tile.shift.sdc"]

# scan ports: a third of a cycle in func mode, where they only reach the scan muxes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# shift mode: 30% of the 10 ns scan period for every port, a tester's usual budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# feature banks and gradient matrix: the kit's views, the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset is asynchronous at its pin and enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, so in shift mode each reset is a static input held by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are stitched after global placement; the RTL ties scan_out low"

# AXI4-Lite: the slave answers only OKAY (0) and SLVERR (2), as the interface specification's
# AXI4-Lite section states, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave returns only OKAY and SLVERR, which differ in bit 1 alone (interface specification, AXI4-Lite)"

# AXI4-Lite inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so address bits 1:0 are ignored (interface specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
         "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[3]"]
reason = "the writable fields are CTRL bits 1:0, COUNTER_CLEAR bit 0 and the STATUS clear bits 19:16, so the other data bits and the strobes of bytes 1 and 3 have nothing to write (interface specification, register map)"
