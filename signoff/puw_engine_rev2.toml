include = ["signoff/puw_engine_rev2.limits.toml", "signoff/puw_engine.bumps.toml", "signoff/puw_engine.common.toml", "signoff/puw_engine.modes.toml"]
design = "build/rev2/src/design.json"
patience = 4

[vars]
results = "build/rev2/flow/results/asap7/puw_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The access sequence's default arm takes the two unused state codes, and an
# unknown state in a four-state simulation, back to IDLE. No input reaches
# it from a reset, so no bench run can.
[[coverage.exclude]]
module = "puw_reg_file"
text = ["default: begin"]
reason = "no input leads to an unused state code of the access sequence"

# Frozen: release 1.1's finished layout, whose outline and pins this
# revision keeps so that it drops into the same place on the die
[frozen]
start = "build/eco1/flow/results/asap7/puw_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
