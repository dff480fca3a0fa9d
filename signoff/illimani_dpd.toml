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
