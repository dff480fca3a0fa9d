include = ["signoff/illimani_dpd.limits.toml", "signoff/illimani_dpd.design.toml"]
design = "design.json"
patience = 4

# the flow's output folder, and the database that the layout checks read: final unless a run names an earlier stage
[vars]
out = "build/flow"
stage = "final"

[files]
synth = "$out/synth.v"
odb = "$out/$stage.odb"
gds = "$out/final.gds"

# power at TT on the workload: 89.27 mW on the closed block of release 1.1, of which the macros take 57.12 mW and the clock tree 7.85 mW
[[goal]]
figure = "power_mw"
max = 89.5
