# Dhahran-DIT release 2.2, a new layout at 1 GHz of release 2.1's RTL with the gradient-output mend
include = "signoff/dit_tile_1g.limits.toml"
design = "build/dit_tile_1g_r22/design.json"
patience = 4
# the two clocks come from one source, axi_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/dit_tile_1g_r22/1_synth.v"
odb = "build/dit_tile_1g_r22/6_final.odb"
gds = "build/dit_tile_1g_r22/6_final.gds"

# A drop-in for release 1.0: the die's pins, their order and the outline stay those of its final layout
[frozen]
start = "build/dit_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["build/dit_tile_1g_r22/constraints/dit_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dit_tile_1g_r22/constraints/dit_tile.shift.sdc"]

# scan ports: a third of a cycle in func mode, where they only reach the scan muxes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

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
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
         "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[3]"]
reason = "the writable fields are CTRL bits 2:0, COUNTER_CLEAR bit 0 and the STATUS clear bits 19:16, so the other data bits and the strobes of bytes 1 and 3 have nothing to write (interface specification, register map)"

# A forward job's first block must mark both band buffers busy; release 2.2's keep run holds
# pack_out from the first packed beat (release22/5_bench.patch). The build folder's sources are
# copied again with the fault in them.
[[fault]]
name = "packer_first_block_busy"
patch = "tests/faults/packer_first_block_busy.patch"
build = "make r22-copy"
fails = "bench"

# The post-route repair must route every net that its delay cells split, whatever the length of its
# repair lists (eco/repair.sh, checked by eco/routed.tcl); tests/repair_routes runs its route
# decision on three short lists and a long one
[[fault]]
name = "repair_route_race"
patch = "tests/faults/repair_route_race.patch"
command = "make check-repair-routes"
says = "has no route in 6_5_eco_shift.odb"
