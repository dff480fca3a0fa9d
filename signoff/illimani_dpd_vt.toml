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

# leakage at TT on the workload: 1.1944 mW on the closed block of release 1.2, of which the macros take 1.0312 mW, and 1.0618 mW after the recovery
[[goal]]
figure = "leakage_power_mw"
max = 1.07

# power at TT on the workload: 71.73 mW after the recovery of release 1.2
[[goal]]
figure = "power_mw"
max = 72.0

# hand-off views, committed from the run that built them (views/)
[[rebuilt]]
committed = "views/illimani_dpd.lef"
built = "$out/views/illimani_dpd.lef"

[[rebuilt]]
committed = "views/illimani_dpd_*.lib"
built = "$out/views/illimani_dpd_*.lib"
