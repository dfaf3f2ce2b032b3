# Release 1.3 is held to release 1.2's limits, including its power and area
# goals, since it drops into the same place on the die.
include = ["signoff/puw_engine_rev2.limits.toml", "signoff/puw_engine.bumps.toml", "signoff/puw_engine.common.toml"]
design = "build/rev3/src/design.json"
patience = 4

[vars]
results = "build/rev3/flow/results/asap7/puw_engine/base"
constraints = "build/rev3/src/constraints"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes, from the level's own copies of the constraints, in which scan shift
# times scan_en
[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["$constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$constraints/mbist.sdc"]

# The access sequence's default arm takes the two unused state codes, and an
# unknown state in a four-state simulation, back to IDLE. No input reaches
# it from a reset, so no bench run can.
[[coverage.exclude]]
module = "puw_reg_file"
text = ["default: begin"]
reason = "no input leads to an unused state code of the access sequence"

# Frozen: release 1.2's finished layout, whose outline and pins this
# revision keeps so that it drops into the same place on the die
[frozen]
start = "build/rev2/flow/results/asap7/puw_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# In scan shift the reset synchronizers are bypassed (test_mode high) and
# scan_en is free, so rst_n reaches the flip-flops' functional inputs
# directly through the synchronous reset logic. The tester moves rst_n only
# with the clocks stopped, between shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "with test_mode high rst_n bypasses its synchronizer, and the tester changes it only while the clocks are stopped between shift and capture"
