include = ["signoff/mud.limits.toml", "signoff/power_sources.toml", "signoff/mud.common.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mud/leakage/6_final.odb"
gds = "build/flow/results/asap7/mud/leakage/6_final.gds"

# FROZEN DATABASE
# The ECO only swaps logic cells and registers between Vt flavours of one footprint. No cell is added, moved or
# removed, and no wire, via or fill shape changes on any layer.
[frozen]
start = "build/flow/results/asap7/mud/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# TARGETS OF THE ECO
# Sign-off gives no Vt shares, so the final mix (SLVT at most 28%, RVT at least 30% of the cells) is held by
# scripts/check_vt.tcl on this database. Leakage at TT is recorded from the power check for the comparison with mud.
[[goal]]
figure = "leakage_power_mw"
