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

# power at TT on the workload: 72.68 mW on the closed block of release 1.2, of which the macros take 42.99 mW and the clock tree 5.78 mW
[[goal]]
figure = "power_mw"
max = 73.0
