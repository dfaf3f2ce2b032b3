# Layout revision puw_engine_rev3 (release 1.3): release 1.1's function with
# the phi window following the ring at PHI_ORIGIN, PHI_SHIFT 7 refused, the
# register requests ignored for two cycles after a core reset, and scan_en
# timed in scan shift. The top Makefile includes this file.
#
#   make rev3             release 1.3's finished layout, from an empty folder
#   make rev3-grt         through global route
#
# The sources are release 1.1's (eco/*.patch) with rev3/*.patch applied on
# top. The flow is release 1.2's, with its designed clock tree, release 1.1's
# pins and the leakage recovery, on the level's own copy of the constraints,
# and a repeater stage on the routed database for nets whose wire sets a load
# pin's slew over 300 ps (flow/eco_repeaters.tcl).

REV3_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REV3 ?= $(REV3_ROOT)/build/rev3
REV3_SRC = $(REV3)/src
REV3_BUILD = $(REV3)/flow
REV3_RESULTS = $(REV3_BUILD)/results/asap7/puw_engine/base
REV3_THREADS ?= 12
REV3_CONSTRAINTS = $(REV3_SRC)/constraints

REV3_CTS_INPUTS = $(addprefix $(REV3_ROOT)/flow/,rev2_cts.tcl rev2_regions.tcl rev2_levels.tcl scan_reorder.tcl) \
	$(addprefix $(REV3_CONSTRAINTS)/,flow.sdc common.sdc scan_ports.sdc)
REV3_FLOW = $(MAKE) --no-print-directory -f $(REV3_ROOT)/flow/flow.mk BUILD=$(REV3_BUILD) \
	RTL_FILES="$(sort $(wildcard $(REV3_SRC)/rtl/*.sv))" NUM_CORES=$(REV3_THREADS) LEAVES= \
	CONSTRAINTS=$(REV3_CONSTRAINTS) CTS_INPUTS="$(REV3_CTS_INPUTS)" PINS=$(REV3_ROOT)/flow/rev2_pins.tcl \
	CTS_RUN="run RUN_SCRIPT=$(REV3_ROOT)/flow/rev2_cts.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts" \
	POWER_INPUTS="$(addprefix $(REV3_ROOT)/flow/,rev2_power.tcl eco_procs.tcl)" \
	POWER_RUN="run RUN_SCRIPT=$(REV3_ROOT)/flow/rev2_power.tcl RUN_LOG_NAME_STEM=5_4_power" \
	REPEAT_INPUTS="$(addprefix $(REV3_ROOT)/flow/,eco_repeaters.tcl eco_extract.tcl eco_procs.tcl route_layers.tcl)" \
	REPEAT_RUN="run RUN_SCRIPT=$(REV3_ROOT)/flow/eco_repeaters.tcl RUN_LOG_NAME_STEM=5_4_repeat PUW_REPEAT_DB=5_4_power.odb"

# Patched sources
# Release 1.1's patches first, then the revision's, on fresh copies, so a
# patch that no longer applies stops here. The copies are made beside the
# folder and moved in, since a running flow stage reads its constraints.
REV3_PATCHES = $(sort $(wildcard $(REV3_ROOT)/eco/*.patch)) $(sort $(wildcard $(REV3_ROOT)/rev3/*.patch))
.PHONY: rev3-sources
rev3-sources:
	rm -rf $(REV3_SRC).new && mkdir -p $(REV3_SRC).new
	cp -r $(REV3_ROOT)/rtl $(REV3_ROOT)/tb $(REV3_ROOT)/constraints $(REV3_ROOT)/design.json $(REV3_SRC).new/
	for patch in $(REV3_PATCHES); do patch -s -p1 -d $(REV3_SRC).new < $$patch || exit 1; done
	find $(REV3_SRC).new -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	rm -rf $(REV3_SRC) && mv $(REV3_SRC).new $(REV3_SRC)

.PHONY: rev3 rev3-place rev3-grt
rev3: rev3-sources
	$(REV3_FLOW) final
rev3-place: rev3-sources
	$(REV3_FLOW) legalize
rev3-grt: rev3-sources
	$(REV3_FLOW) grt

# Sign-off on the level's sources alone: lock, design, bench, coverage and
# mutants, for CI and while the layout runs
REV3_CONFIG = signoff/puw_engine_rev3.toml
.PHONY: bench-rev3
bench-rev3: rev3-sources
	$(SIGNOFF) run $(REV3_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench-rev3

# Release 1.3 signed off: the level's flow, sign-off's whole run and our own
# checks on its databases, the IR maps last since they read the whole run's
# node voltages. The frozen check compares the outline and pins with release
# 1.2's finished layout, which is built first.
REV3_CHECKS = CHECKS_BUILD=$(REV3_BUILD) CHECKS_OUT=$(REV3_ROOT)/build/checks-rev3 \
	SKEW_DB=$(REV3_BUILD)/cts.odb ROUTED_DB=$(REV3_RESULTS)/6_final.odb SLVT_DESIGN=$(REV3_RESULTS)/6_final.odb \
	SKEW_SDC=$(REV3_CONSTRAINTS)/func.sdc ROUTED_SDC=$(REV3_CONSTRAINTS)/func.sdc POWER_SDC=$(REV3_CONSTRAINTS)/func.sdc \
	POWER_BENCH=$(REV3_SRC)/tb/puw_engine_tb.sv FOUR_STATE_RTL=$(REV3_SRC)/rtl \
	IR_DIR=$(REV3_ROOT)/build/signoff/puw_engine_rev3/ir
.PHONY: signoff-rev3 checks-rev3
checks-rev3:
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) $(REV3_CHECKS)

signoff-rev3: rev3
	$(MAKE) --no-print-directory rev2
	$(call level_signoff,puw_engine_rev3,$(REV3_CONFIG),1.3,checks-rev3,$(REV3_CHECKS))
