include = ["signoff/puw_engine.limits.toml", "signoff/puw_engine.bumps.toml", "signoff/puw_engine.common.toml", "signoff/puw_engine.modes.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/puw_engine/results/asap7/puw_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

