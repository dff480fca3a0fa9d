include = ["signoff/illimani_dpd.limits.toml", "signoff/illimani_dpd.design.toml"]
design = "design.json"
patience = 4

# the flow's output folder, which holds the closed database and the Vt stage's outputs side by side
[vars]
out = "build/flow"

[files]
synth = "$out/synth.v"
odb = "$out/vt.odb"
gds = "$out/vt.gds"

# the recovery only swaps cells between flavors of one footprint on the closed database, so no cell moves and no wire changes
[frozen]
start = "$out/final.odb"
keep = ["logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# leakage at TT on the workload, against 1.2002 mW for the closed block (macros 1.0312 mW of it)
[[goal]]
figure = "leakage_power_mw"
max = 1.10
