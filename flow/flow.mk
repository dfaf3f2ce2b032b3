# Drives the ORFS stages of puw_engine into build/puw_engine.
#
#   make -f flow/flow.mk place          # synthesis through global placement
#   make -f flow/flow.mk final          # through the finished layout and GDS
#
# Each stage keeps a stamp holding the hash of its inputs' contents, chained to
# the stage before it. A stage whose stamp matches is skipped, so a fresh
# checkout with new file dates, or in another folder, rebuilds nothing that
# has not changed.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/puw_engine
# One thread count for every stage, since the placer and the router give
# the same result again only at the same count. Twelve of the machine's 15
# cores leave three for the checks that run beside the flow; the router peaked
# at 28.9 GB on 8 threads (run whole-1) of 48 GB. The count is part of each
# stage's stamp from the floorplan on (synthesis runs on one thread).
NUM_CORES ?= 12
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
CONSTRAINTS ?= $(ROOT)/constraints

RESULTS = $(BUILD)/results/asap7/puw_engine/base
STAMPS = $(BUILD)/stamps

# DFFHQx4 has no scan twin, so flip-flops must map to DFFHQN. The platform
# assigns DONT_USE_CELLS itself, so the whole list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A level that keeps another's pins gives their placement as PINS (a Tcl
# file of place_pin commands). flow/pins_keep.tcl puts them there once the
# pin placer has run, before the placement that follows it. (Given to the
# floorplan as FOOTPRINT_TCL, the pins were fixed, and the pin placer of the
# placement stage, which ORFS runs all the same, stopped on them.)
PINS ?=

ORFS = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	PUW_RTL_FILES="$(RTL_FILES)" PUW_CONSTRAINTS=$(CONSTRAINTS) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(PINS),POST_IO_PLACEMENT_TCL=$(ROOT)/flow/pins_keep.tcl PUW_PINS=$(PINS))

# Stage inputs besides the stage before
SETTINGS = $(ROOT)/flow/config.mk
SDC = $(addprefix $(CONSTRAINTS)/,flow.sdc common.sdc scan_ports.sdc)
SYNTH_INPUTS = $(RTL_FILES) $(ROOT)/flow/synth_canonicalize.tcl
FLOORPLAN_INPUTS = $(SDC) $(addprefix $(ROOT)/flow/,floorplan.tcl scan_swap.tcl macros.tcl keepout.tcl pdn.tcl parasitics.tcl)
PLACE_INPUTS = $(addprefix $(ROOT)/flow/,pins.tcl scan_stitch.tcl) $(if $(PINS),$(PINS) $(ROOT)/flow/pins_keep.tcl)
CTS_INPUTS ?= $(addprefix $(ROOT)/flow/,cts_pre.tcl cts_post.tcl) $(SDC)
GRT_INPUTS = $(addprefix $(ROOT)/flow/,route_pre.tcl route_layers.tcl)
ROUTE_INPUTS =
LEAVES_INPUTS = $(addprefix $(ROOT)/flow/,eco_extract.tcl eco_leaves.tcl eco_procs.tcl route_layers.tcl)
ECO_INPUTS = $(addprefix $(ROOT)/flow/,eco_extract.tcl eco_procs.tcl eco.tcl)
FINAL_INPUTS = $(ROOT)/flow/final_post.tcl
# A level may add a stage of its own on the ECO's database before the
# finish (POWER_RUN, ORFS targets; its result is 5_4_power.odb).
POWER_RUN ?=
POWER_INPUTS ?=
# And repeaters on long nets after that (REPEAT_RUN; its result is
# 5_4_repeat.odb), which read an extraction of the database before them.
REPEAT_RUN ?=
REPEAT_INPUTS ?=
REPEAT_AFTER = $(if $(POWER_RUN),power,eco)
REPEAT_PREPARE = $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_repeat_extract \
		PUW_EXTRACT_DB=5_4_$(REPEAT_AFTER).odb PUW_EXTRACT_SPEF=5_4_repeat.spef

# Synthesis reads only the clock period from the SDC, and that is set in
# config.mk. The constraints are an input of the floorplan instead, which puts
# its own copy where ORFS keeps the synthesized one.
COPY_SDC = cp $(CONSTRAINTS)/flow.sdc $(RESULTS)/1_synth.sdc

# The ECO runs on the router's database and writes 5_route.odb again, which
# the finishing steps read. It takes two stages of two sessions each, so that
# a change to the swaps does not route the leaves again: extraction of the
# routed database (flow/eco_extract.tcl, which writes only the SPEF) and the
# split of clock leaves with an incremental route (flow/eco_leaves.tcl); then
# extraction of that result and the swaps (flow/eco.tcl).
ECO_EXTRACT = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl
LEAVES_PREPARE = $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_route_extract \
		PUW_EXTRACT_DB=5_3_fillcell.odb PUW_EXTRACT_SPEF=5_4_route.spef
LEAVES_RUN = run RUN_SCRIPT=$(ROOT)/flow/eco_leaves.tcl RUN_LOG_NAME_STEM=5_4_leaves
ECO_PREPARE = $(ECO_EXTRACT) RUN_LOG_NAME_STEM=5_4_eco_extract \
		PUW_EXTRACT_DB=$(ECO_START) PUW_EXTRACT_SPEF=5_4_eco.spef
ECO_RUN = run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco PUW_ECO_DB=$(ECO_START)

# A level whose tree needs no leaf split (LEAVES empty) takes the ECO
# straight after the router, and may build its tree by a script of its own.
LEAVES ?= leaves
ECO_START = $(if $(LEAVES),5_4_leaves.odb,5_3_fillcell.odb)
CTS_RUN ?= do-cts

# stage name, stage before, inputs, ORFS targets, result to publish, published
# name, command ahead of the ORFS targets
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS)
	@hash=$$$$( { cat $(if $(2),$(STAMPS)/$(2).sha,/dev/null); \
		echo "$(RTL_FILES:$(ROOT)/%=%) $(DONT_USE)"; yosys -V; openroad -version; \
		$(if $(filter synth,$(1)),,echo "threads $(NUM_CORES)";) \
		$(ROOT)/flow/settings.sh $(SETTINGS) $(1); \
		cat $(3) /dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(STAMPS)/$(1).sha ] && [ "$$$$(cat $(STAMPS)/$(1).sha)" = "$$$$hash" ] && [ -e $(RESULTS)/$(5) ]; then \
		echo "$(1): inputs unchanged, kept"; \
	else \
		rm -f $(STAMPS)/$(1).sha; \
		start=$$$$(date +%s); \
		$(if $(7),$(7) &&) $(ORFS) $(4) || exit 1; \
		echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt; \
		echo $$$$hash > $(STAMPS)/$(1).sha; \
	fi
	@ln -sfn $(RESULTS)/$(5) $(BUILD)/$(6)
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,synth.odb))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),do-floorplan,2_floorplan.odb,floorplan.odb,$(COPY_SDC)))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb,placed.odb))
$(eval $(call stage,legalize,place,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb,legal.odb))
$(eval $(call stage,cts,legalize,$(CTS_INPUTS),$(CTS_RUN),4_cts.odb,cts.odb))
$(eval $(call stage,grt,cts,$(GRT_INPUTS),do-5_1_grt,5_1_grt.odb,grt.odb))
$(eval $(call stage,route,grt,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,route.odb))
$(eval $(call stage,leaves,route,$(LEAVES_INPUTS),$(LEAVES_RUN),5_4_leaves.odb,leaves.odb,$(LEAVES_PREPARE)))
$(eval $(call stage,eco,$(if $(LEAVES),leaves,route),$(ECO_INPUTS),$(ECO_RUN),5_4_eco.odb,eco.odb,$(ECO_PREPARE)))
$(if $(POWER_RUN),$(eval $(call stage,power,eco,$(POWER_INPUTS),$(POWER_RUN),5_4_power.odb,power.odb)))
$(if $(REPEAT_RUN),$(eval $(call stage,repeat,$(REPEAT_AFTER),$(REPEAT_INPUTS),$(REPEAT_RUN),5_4_repeat.odb,repeat.odb,$(REPEAT_PREPARE))))
$(eval $(call stage,final,$(if $(REPEAT_RUN),repeat,$(REPEAT_AFTER)),$(FINAL_INPUTS),do-finish do-gds,6_final.odb,final.odb))

.PHONY: clean-stamps
clean-stamps:
	rm -rf $(STAMPS)

# Checks on the placed database
# The floorplan and scan targets, and the flow's constraints, macros and
# supplies. CI runs both after 'place'.
.PHONY: floorplan-check floorplan-check-case place-check
CHECK_FLOORPLAN = openroad -no_init -python -exit $(ROOT)/scripts/check_floorplan.py \
	--synth $(BUILD)/synth.odb --netlist $(RESULTS)/1_2_yosys.v --config $(ROOT)/flow/config.mk

floorplan-check: place
	$(CHECK_FLOORPLAN) --placed $(BUILD)/placed.odb

# The check must fail on a copy of the placed database with four faults.
floorplan-check-case: place
	openroad -no_init -python -exit $(ROOT)/tests/cases/bad_floorplan.py \
		$(BUILD)/placed.odb $(BUILD)/bad_floorplan.odb
	if $(CHECK_FLOORPLAN) --placed $(BUILD)/bad_floorplan.odb > $(BUILD)/bad_floorplan.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep -c '^FAIL \(keep-out placement blockage\|pin sides\|weight memory\|scan port buffers\):' $(BUILD)/bad_floorplan.log \
		| grep -qx 4

place-check: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=place_check \
		PUW_DB=$(BUILD)/placed.odb

# Timing of the finished block in each mode at each corner, one session each
.PHONY: timing-modes
timing-modes: final
	for mode in func scan_shift mbist; do \
	  for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/mode_timing.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner \
	      PUW_MODE=$$mode CORNERS=$$corner || exit 1; \
	  done; \
	done
	cat $(BUILD)/reports/asap7/puw_engine/base/6_timing_*.rpt | grep ' setup worst '

# First pass of the detailed router alone, for the map of where its
# violations sit: copies a global-routed database into FIRST_PASS and runs
# only iteration 0, writing every violation it leaves. Nothing in BUILD is
# touched.
FIRST_PASS ?= $(BUILD)-first-pass
FIRST_PASS_GRT ?= $(RESULTS)/5_1_grt.odb
FIRST_PASS_RESULTS = $(FIRST_PASS)/results/asap7/puw_engine/base
.PHONY: route-first-pass
route-first-pass:
	rm -rf $(FIRST_PASS) && mkdir -p $(FIRST_PASS_RESULTS)
	cp $(FIRST_PASS_GRT) $(FIRST_PASS_RESULTS)/5_1_grt.odb
	cp $(FIRST_PASS_GRT:.odb=.sdc) $(FIRST_PASS_RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/clock_period.txt $(FIRST_PASS_RESULTS)/
	$(MAKE) --no-print-directory -C $(FIRST_PASS) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FIRST_PASS) NUM_CORES=$(NUM_CORES) \
		PUW_RTL_FILES="$(RTL_FILES)" PUW_CONSTRAINTS=$(CONSTRAINTS) DONT_USE_CELLS="$(DONT_USE)" \
		DETAILED_ROUTE_ARGS="-droute_end_iter 1 -verbose 1" SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route
