# Layout revision puw_engine_rev2 (release 1.2): release 1.1's function laid
# out again from the patched RTL's synthesis, with a designed clock tree. The
# top Makefile includes this file.
#
#   make rev2             release 1.2's finished layout, from an empty folder
#   make rev2-place       through legalization, for work on the tree
#
# The stages are those of flow/flow.mk in a folder of their own, with the
# same settings and thread count as release 1.0, so that both can run side by
# side. Only the tree stage differs, and no leaf split follows the router.

REV2_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
REV2 ?= $(REV2_ROOT)/build/rev2
REV2_SRC = $(REV2)/src
REV2_BUILD = $(REV2)/flow
REV2_RESULTS = $(REV2_BUILD)/results/asap7/puw_engine/base
REV2_THREADS ?= 12

REV2_CTS_INPUTS = $(addprefix $(REV2_ROOT)/flow/,rev2_cts.tcl rev2_regions.tcl rev2_levels.tcl scan_reorder.tcl) \
	$(addprefix $(REV2_ROOT)/constraints/,flow.sdc common.sdc scan_ports.sdc)
REV2_FLOW = $(MAKE) --no-print-directory -f $(REV2_ROOT)/flow/flow.mk BUILD=$(REV2_BUILD) \
	RTL_FILES="$(sort $(wildcard $(REV2_SRC)/rtl/*.sv))" NUM_CORES=$(REV2_THREADS) LEAVES= \
	CTS_INPUTS="$(REV2_CTS_INPUTS)" \
	CTS_RUN="run RUN_SCRIPT=$(REV2_ROOT)/flow/rev2_cts.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts"

# Patched sources, written afresh as for the ECO level
.PHONY: rev2-sources
rev2-sources:
	rm -rf $(REV2_SRC) && mkdir -p $(REV2_SRC)
	cp -r $(REV2_ROOT)/rtl $(REV2_ROOT)/tb $(REV2_ROOT)/design.json $(REV2_SRC)/
	for patch in $(sort $(wildcard $(REV2_ROOT)/eco/*.patch)); do patch -s -p1 -d $(REV2_SRC) < $$patch || exit 1; done
	find $(REV2_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true

.PHONY: rev2 rev2-place rev2-cts rev2-grt
rev2: rev2-sources
	$(REV2_FLOW) final
rev2-place: rev2-sources
	$(REV2_FLOW) legalize
rev2-cts: rev2-sources
	$(REV2_FLOW) cts
rev2-grt: rev2-sources
	$(REV2_FLOW) grt

# Sign-off's lock and design checks on the level's sources, for CI. The bench
# of release 1.2 is release 1.1's, which CI runs at the ECO level.
REV2_CONFIG = signoff/puw_engine_rev2.toml
.PHONY: rev2-source-checks
rev2-source-checks: rev2-sources
	$(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/rev2-sources

# Release 1.2 signed off alone: the level's flow, sign-off's whole run and our
# own checks on its databases, the IR maps last since they read the whole
# run's node voltages. `make signoff` runs the same after the other levels.
REV2_CHECKS = CHECKS_BUILD=$(REV2_BUILD) CHECKS_OUT=$(REV2_ROOT)/build/checks-rev2 \
	SKEW_DB=$(REV2_BUILD)/cts.odb ROUTED_DB=$(REV2_RESULTS)/6_final.odb SLVT_DESIGN=$(REV2_RESULTS)/6_final.odb \
	FOUR_STATE_RTL=$(REV2_SRC)/rtl IR_DIR=$(REV2_ROOT)/build/signoff/puw_engine_rev2/ir
.PHONY: signoff-rev2 checks-rev2
checks-rev2:
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) $(REV2_CHECKS)

signoff-rev2: rev2 eco1
	mkdir -p build/signoff
	{ $(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_LEVEL_CORES) --record --out build/signoff/puw_engine_rev2 \
	    > build/signoff/puw_engine_rev2.log 2>&1; echo $$? > build/signoff/puw_engine_rev2.status; } & \
	{ $(MAKE) --no-print-directory checks-rev2 > build/checks-rev2.log 2>&1; echo $$? > build/checks-rev2.status; }; \
	wait; \
	$(MAKE) --no-print-directory check-ir-map $(REV2_CHECKS) >> build/checks-rev2.log 2>&1 || echo 2 > build/checks-rev2.status
	@echo "== sign-off, release 1.2"; tail -n 1 build/signoff/puw_engine_rev2.log
	@echo "== own checks, release 1.2"; grep -E '^(FIGURE|FAIL|PASS|SCAN|FOUR_STATE)' build/checks-rev2.log || true
	@for status in build/signoff/puw_engine_rev2.status build/checks-rev2.status; do test "$$(cat $$status)" = 0 || exit 1; done
