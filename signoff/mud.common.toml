# SETTINGS SHARED BY mud AND mud_eco
# Included by signoff/mud.toml and signoff/mud_eco.toml: the leakage ECO swaps Vt only, so its modes, port
# budgets, macros, crossings, structure exceptions, removed registers and scan are those of mud.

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
reason = "in shift mode too each reset input reaches only its own two-flop synchronizer, which is out of the scan chains"
modes = ["shift"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY (doc/interface.rst, register map), so both response buses are tied to 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "address bits 1:0 are ignored: every register is a 32-bit word (doc/interface.rst, register map)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
         "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable bit of the register map lies in bits 3:0, so write data above bit 3 and the strobes of byte lanes 1 to 3 are not read"

# REMOVED REGISTERS
[[retimed]]
registers = ["u_seq.u_pivot.mul_sum[0][51]", "u_seq.u_pivot.mul_sum[0][52]", "u_seq.u_pivot.mul_sum[0][53]", "u_seq.u_pivot.mul_sum[0][54]",
             "u_seq.u_pivot.mul_sum[0][55]", "u_seq.u_pivot.mul_sum[0][56]", "u_seq.u_pivot.mul_sum[0][57]", "u_seq.u_pivot.mul_sum[0][58]",
             "u_seq.u_pivot.mul_sum[0][59]", "u_seq.u_pivot.mul_sum[0][60]", "u_seq.u_pivot.mul_sum[0][61]", "u_seq.u_pivot.mul_sum[0][62]",
             "u_seq.u_pivot.mul_sum[0][63]", "u_seq.u_pivot.mul_sum[1][51]", "u_seq.u_pivot.mul_sum[1][52]", "u_seq.u_pivot.mul_sum[1][53]",
             "u_seq.u_pivot.mul_sum[1][54]", "u_seq.u_pivot.mul_sum[1][55]", "u_seq.u_pivot.mul_sum[1][56]", "u_seq.u_pivot.mul_sum[1][57]",
             "u_seq.u_pivot.mul_sum[1][58]", "u_seq.u_pivot.mul_sum[1][59]", "u_seq.u_pivot.mul_sum[1][60]", "u_seq.u_pivot.mul_sum[1][61]",
             "u_seq.u_pivot.mul_sum[1][62]", "u_seq.u_pivot.mul_sum[1][63]"]
reason = "bits 63:51 of both multiplier sum rows are written with a constant 1 and have no reset, so synthesis ties them off"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports are declared in the RTL"
