include = ["signoff/illimani_dpd.limits.toml", "signoff/illimani_dpd.design.toml"]
design = "build/eco/src/design.json"
patience = 4

# the base flow's folder, which holds the hand-off database and the metal ECO's outputs, and the patched copy's folder (make eco-source, eco-synth)
[vars]
out = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth.v"
odb = "$out/metal_eco.odb"
gds = "$out/metal_eco.gds"

# the ECO only connects spare cells on M1 to M4, so the base layers, pins, clock tree and every layer from V4 up stay as the Vt-recovered database has them
[frozen]
start = "$out/vt.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# leakage and power at TT on the workload, held to the Vt recovery's goals
[[goal]]
figure = "leakage_power_mw"
max = 1.07

[[goal]]
figure = "power_mw"
max = 72.0

# hand-off views, committed from the metal ECO's build
[[rebuilt]]
committed = "views/illimani_dpd.lef"
built = "$out/metal_eco_views/illimani_dpd.lef"

[[rebuilt]]
committed = "views/illimani_dpd_*.lib"
built = "$out/metal_eco_views/illimani_dpd_*.lib"
