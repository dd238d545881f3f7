# Dhahran-DIT tile, implementation settings
include = "signoff/dit_tile.limits.toml"
design = "design.json"
patience = 4
# the two clocks come from one source, axi_clk divided by two with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/dit_tile/1_synth.v"
odb = "build/dit_tile/6_final.odb"
gds = "build/dit_tile/6_final.gds"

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
