include = ["signoff/puw_engine_eco1.limits.toml", "signoff/puw_engine.bumps.toml", "signoff/puw_engine.common.toml", "signoff/puw_engine.modes.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
results = "build/eco1/flow/results/asap7/puw_engine/base"

[files]
synth = "build/eco1/synth/results/asap7/puw_engine/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The access sequence's default arm takes the two unused state codes, and an
# unknown state in a four-state simulation, back to IDLE. No input reaches
# it from a reset, so no bench run can.
[[coverage.exclude]]
module = "puw_reg_file"
text = ["default: begin"]
reason = "no input leads to an unused state code of the access sequence"

# Frozen: release 1.0's finished layout, and what the ECO may change
[frozen]
start = "build/puw_engine/results/asap7/puw_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_reg_file.staged_q*",          # new staging flags, added to clock leaf nets
  "u_reg_file.unstaged_error_q*",  # new sticky bit, added to a clock leaf net
  "u_reg_file._09609_", "u_reg_file._09622_", "u_reg_file._09623_", "u_reg_file._09637_",  # gates of the old cones, removed
  "u_reg_file._09665_", "u_reg_file._09688_", "u_reg_file._09746_", "u_reg_file._09775_",
  "u_reg_file._09778_", "u_reg_file._09779_", "u_reg_file._09780_", "u_reg_file._09781_",
  "u_reg_file._09783_", "u_reg_file._09784_", "u_reg_file._09785_", "u_reg_file._09786_",
  "u_reg_file._14050_", "u_reg_file._14056_", "u_reg_file._14059_", "u_reg_file._14060_",
  "u_reg_file._15438_", "u_reg_file._15439_", "u_reg_file._15441_", "u_reg_file._15442_",
  "u_reg_file._15443_", "u_reg_file._15444_", "u_reg_file._15551_", "u_reg_file._15552_",
  "u_reg_file._15553_", "u_reg_file._15554_", "u_reg_file._15555_", "u_reg_file._15693_",
  "u_reg_file.place9307",
]
reason = "the functional ECO adds nine registers on existing clock leaf nets and removes the gates that drive nothing once their register inputs take the new cones"

# Bounds set before each patch was first run, from the patch written for the
# patched RTL's resynthesis against release 1.0's final database and from a
# placement-only run of the ECO there: the patch's cells, each of the 18
# data and scan inputs of the nine new registers with two hold buffers, the
# gates left without a load, no moved cell, and the patch's nets with every
# net that has a pin within 2 um of a new cell. The first patch (run eco1-1,
# 87 cells, 28 gates removed, 3,591 nets) left the weight memory's request
# with its old cone. The corrected patch (run eco1-dry3) has 91 cells, removes
# 33 gates and has 3,592 nets in its window, and the bounds follow it.

[[goal]]
figure = "cells_added"
max = 127

[[goal]]
figure = "cells_removed"
max = 33

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3719
