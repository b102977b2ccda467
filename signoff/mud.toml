include = "signoff/mud.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/mud/base/1_synth.v"
odb = "build/flow/results/asap7/mud/base/6_final.odb"
gds = "build/flow/results/asap7/mud/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
reason = "each reset input is sampled by a two-flop synchronizer in its own domain"
modes = ["func"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports are declared in the RTL"
