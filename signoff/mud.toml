include = ["signoff/mud.limits.toml", "signoff/power_sources.toml", "signoff/mud.common.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/mud/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mud/base/6_final.odb"
gds = "build/flow/results/asap7/mud/base/6_final.gds"
