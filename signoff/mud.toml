include = ["signoff/mud.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mud/base/6_final.odb"
gds = "build/flow/results/asap7/mud/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

# SCAN PORTS IN THE FUNCTIONAL MODE
# The stitched chains make scan_in and scan_out timed ports in every mode. In func they carry no traffic
# (scan_en is 0), so they get the core clock's half-period budget of the flow's SDC.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
