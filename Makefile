# Bhiwandi-PUW: puw_engine from RTL to signed-off GDS

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/puw_engine.toml
ECO1_CONFIG := signoff/puw_engine_eco1.toml
SIGNOFF_CORES ?= 8

.DEFAULT_GOAL := final

include flow/flow.mk
include scripts/checks.mk
include scripts/survey.mk
include flow/eco1.mk
include flow/rev2.mk
include flow/rev3.mk

# Model and bench inputs
.PHONY: model-check cases cases-check
model-check:
	$(PYTHON) model/puw_model.py --self-test

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r tests/cases/l28 build/cases-check/l28
	diff -r tests/cases/l32 build/cases-check/l32
	diff -r tests/cases/rev3/l28 build/cases-check/rev3/l28
	diff -r tests/cases/rev3/l32 build/cases-check/rev3/l32

# Sign-off on the sources alone
.PHONY: bench bench-eco1
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The ECO level on its patched copies of the RTL and bench
bench-eco1: eco1-sources
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench-eco1

# Constraints and taps on the placed database
.PHONY: early
early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early build/puw_engine/placed.odb --out build/signoff/early

# Continuous integration: the test command of the README
# The sign-off run on the sources goes beside the flow on the three cores that
# the flow leaves free. After placement the early run gets one core for each of
# its nine mode and corner sessions, with the two placed-database checks beside
# it. Background jobs are plain shell jobs and not make -j, because a jobserver
# would reach the ORFS make, which would then run the stages of a step at once.
CI_BENCH_CORES ?= 3
CI_EARLY_CORES ?= 9
CI_LOGS = build/ci

.PHONY: test
test: model-check cases-check
	@mkdir -p $(CI_LOGS)
	@{ $(MAKE) --no-print-directory bench SIGNOFF_CORES=$(CI_BENCH_CORES) > $(CI_LOGS)/bench.log 2>&1; bench=$$?; \
	  $(MAKE) --no-print-directory bench-eco1 SIGNOFF_CORES=$(CI_BENCH_CORES) > $(CI_LOGS)/bench-eco1.log 2>&1 && \
	  $(MAKE) --no-print-directory rev2-source-checks SIGNOFF_CORES=$(CI_BENCH_CORES) > $(CI_LOGS)/rev2-sources.log 2>&1 && \
	  $(MAKE) --no-print-directory bench-rev3 SIGNOFF_CORES=$(CI_BENCH_CORES) > $(CI_LOGS)/bench-rev3.log 2>&1 && \
	  exit $$bench; } & bench=$$!; \
	  $(MAKE) --no-print-directory place; status=$$?; \
	  wait $$bench || status=1; \
	  echo "== bench, beside the flow"; cat $(CI_LOGS)/bench.log; \
	  echo "== bench of the ECO level, beside the flow"; cat $(CI_LOGS)/bench-eco1.log; \
	  echo "== lock and design of release 1.2, beside the flow"; cat $(CI_LOGS)/rev2-sources.log 2>/dev/null; \
	  echo "== bench of release 1.3, beside the flow"; cat $(CI_LOGS)/bench-rev3.log 2>/dev/null; \
	  exit $$status
	@$(MAKE) --no-print-directory place-check > $(CI_LOGS)/place-check.log 2>&1 & place_check=$$!; \
	  $(MAKE) --no-print-directory floorplan-check > $(CI_LOGS)/floorplan-check.log 2>&1 & floorplan_check=$$!; \
	  $(MAKE) --no-print-directory early SIGNOFF_CORES=$(CI_EARLY_CORES); status=$$?; \
	  wait $$place_check || status=1; \
	  echo "== place-check, beside the early run"; cat $(CI_LOGS)/place-check.log; \
	  wait $$floorplan_check || status=1; \
	  echo "== floorplan-check, beside the early run"; cat $(CI_LOGS)/floorplan-check.log; \
	  exit $$status

# Cells of the synthesized design by part, for the size table of the plan
.PHONY: cell-counts
cell-counts: synth
	COUNT_DB=build/puw_engine/synth.odb openroad -no_init -exit scripts/cell_counts.tcl

# Hand-off views
# One session for the abstract, one for each corner, then one for each mode.
# VIEWS_DB is the folder with 6_final.odb and 6_final.gds. It defaults to
# release 1.2's results, whose flow then runs first (VIEWS_DEPS; the ECO
# level's results bring release 1.0's flow and the ECO). `make signoff` has
# built them already and clears VIEWS_DEPS, so that the views do not write
# the level's source copies again while sign-off reads them.
VIEWS_DB ?= $(REV2_RESULTS)
VIEWS_DEPS ?= $(if $(filter $(REV2_RESULTS),$(VIEWS_DB)),rev2,$(if $(filter $(ECO1_RESULTS),$(VIEWS_DB)),eco1))
VIEWS ?= $(abspath build/views)
VIEWS_THREADS ?= 1
VIEWS_WORK = $(VIEWS)/work
VIEW_MODES = func scan_shift mbist
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(VIEWS_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(VIEWS_THREADS) \
	PUW_CONSTRAINTS=$(CONSTRAINTS) PUW_MODEL_SDC=$(VIEWS_WORK)/model_sdc \
	PUW_VIEWS=$(VIEWS) PUW_VIEWS_DB=$(abspath $(VIEWS_DB)) RUN_SCRIPT=$(CURDIR)/flow/views.tcl
.PHONY: views
views: $(VIEWS_DEPS)
	test -s $(VIEWS_DB)/6_final.odb && test -s $(VIEWS_DB)/6_final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS_WORK)/model_sdc
	cp $(VIEWS_DB)/6_final.gds $(VIEWS)/puw_engine.gds
	$(VIEWS_ORFS) run RUN_LOG_NAME_STEM=views_abstract PUW_VIEW=abstract
	cp $(CONSTRAINTS)/*.sdc $(VIEWS_WORK)/model_sdc/
	sed -i '/^set_driving_cell /d' $(VIEWS_WORK)/model_sdc/common.sdc
	test "$$(diff $(CONSTRAINTS)/common.sdc $(VIEWS_WORK)/model_sdc/common.sdc | grep -c '^<')" = 1
	for corner in slow fast; do \
	  $(VIEWS_ORFS) run RUN_LOG_NAME_STEM=views_$$corner PUW_VIEW=corner CORNERS=$$corner || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  $(VIEWS_ORFS) run RUN_LOG_NAME_STEM=views_$$mode PUW_VIEW=$$mode || exit 1; \
	done
	$(PYTHON) scripts/lef_check.py $(VIEWS)/puw_engine.lef --config flow/config.mk
	ls -l $(VIEWS)

# Bad abstract
# The bloated abstract that the views session starts from obstructs M8, M9
# and the keep-out, so the check must fail on it.
.PHONY: views-check-case
views-check-case:
	test -s $(VIEWS_WORK)/bloated.lef
	if $(PYTHON) scripts/lef_check.py $(VIEWS_WORK)/bloated.lef --config flow/config.mk \
	  > $(VIEWS_WORK)/bloated_check.log 2>&1; then echo "lef_check passed the bloated abstract"; exit 1; fi
	grep -E '^FAIL lef: (M8 has|M9 has|M1 obstructs)' $(VIEWS_WORK)/bloated_check.log
	test "$$(grep -cE '^FAIL lef: (M8 has|M9 has|M1 obstructs)' $(VIEWS_WORK)/bloated_check.log)" = 3

# Liberty model against the routed block
# Port timing of the views in VIEWS, at each corner on one thread: the model
# in a one-instance wrapper, the block on its netlist and SPEF under the same
# conditions, and the block against the specification's budgets.
MODEL_OUT ?= $(abspath build/model)
MODEL_TIMING = FLOW_HOME=$(FLOW_HOME) MODEL_NETLIST=$(VIEWS)/puw_engine.v \
	sta -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/model_timing.tcl
.PHONY: model-compare model-compare-case
model-compare:
	mkdir -p $(MODEL_OUT)
	for corner in slow fast; do \
	  MODEL_SIDE=model MODEL_CORNER=$$corner MODEL_LIB=$(VIEWS)/puw_engine_$$corner.lib \
	    MODEL_OUT=$(MODEL_OUT)/model_$$corner.tsv $(MODEL_TIMING) > $(MODEL_OUT)/model_$$corner.log 2>&1 || exit 1; \
	  MODEL_SIDE=block MODEL_CORNER=$$corner MODEL_SPEF=$(VIEWS)/puw_engine_$$corner.spef \
	    MODEL_OUT=$(MODEL_OUT)/block_$$corner.tsv $(MODEL_TIMING) > $(MODEL_OUT)/block_$$corner.log 2>&1 || exit 1; \
	  MODEL_SIDE=budget MODEL_CORNER=$$corner MODEL_SPEF=$(VIEWS)/puw_engine_$$corner.spef \
	    MODEL_SDC=$(CONSTRAINTS)/func.sdc MODEL_OUT=$(MODEL_OUT)/budget_$$corner.tsv \
	    $(MODEL_TIMING) > $(MODEL_OUT)/budget_$$corner.log 2>&1 || exit 1; \
	done
	tclsh scripts/model_compare.tcl $(MODEL_OUT) > $(MODEL_OUT)/compare.txt; status=$$?; \
	  cat $(MODEL_OUT)/compare.txt; exit $$status

# A model that lost the setup arc of ch_valid at SS must be caught.
model-compare-case:
	rm -rf $(MODEL_OUT)/case && mkdir -p $(MODEL_OUT)/case
	cp $(MODEL_OUT)/*.tsv $(MODEL_OUT)/case/
	grep -qP '^nominal\tch_valid\tsetup\t' $(MODEL_OUT)/case/model_slow.tsv
	sed -i '/^nominal\tch_valid\tsetup\t/d' $(MODEL_OUT)/case/model_slow.tsv
	if tclsh scripts/model_compare.tcl $(MODEL_OUT)/case > $(MODEL_OUT)/case/compare.txt; then \
	  echo "model_compare passed a model without a setup arc"; exit 1; fi
	grep '^FAIL model_compare: slow: nominal ch_valid setup is in the block but not in the model' \
	  $(MODEL_OUT)/case/compare.txt

# Virus stimulus
# The bench's test=virus on the final netlist, as sign-off's power check runs
# it, with the activity of the whole run as SAIF for the power and IR tools.
VIRUS_NETLIST ?= $(RESULTS)/6_final.v
VIRUS_OUT ?= $(abspath build/virus)
.PHONY: virus
virus: $(if $(filter $(RESULTS)/6_final.v,$(VIRUS_NETLIST)),final)
	scripts/virus.sh $(VIRUS_NETLIST) $(VIRUS_OUT)

# Whole sign-off
# The stages up to global route of releases 1.2 and 1.3 run beside release
# 1.0's flow and its ECO (both start from their own synthesis and need
# nothing of theirs), then releases 1.2 and 1.3 are finished in turn, so that
# one detailed route runs at a time. At most two levels' whole runs go side by side: each holds 7 to
# 9 GB in the sign-off process besides its tools, and in run clean-8 the
# kernel stopped release 1.2's run for want of memory with three levels' runs,
# the views, our checks and two more sessions on 48 GB. The three levels' whole runs, the views and our own
# checks then run side by side, each to its end, and the summary gives each
# verdict, so one failure does not hide the others. The IR maps read the whole runs' node voltages, so
# they come last. The whole runs write their figures to runs/signoff.csv
# (--record), which is committed with the run record.
SIGNOFF_LEVEL_CORES ?= 4
SIGNOFF_CHECKS = $(filter-out check-ir-map,$(CHECK_TARGETS))
ECO1_CHECKS = CHECKS_BUILD=$(ECO1_FLOW) CHECKS_OUT=$(abspath build/checks-eco1) \
	ROUTED_DB=$(ECO1_RESULTS)/6_final.odb SLVT_DESIGN=$(ECO1_RESULTS)/6_final.odb \
	FOUR_STATE_RTL=$(ECO1_SRC)/rtl IR_DIR=$(abspath build/signoff/puw_engine_eco1/ir)
# The tree is not built again at the ECO level, so the skew on the tree
# stage's database is judged at release 1.0 only.
ECO1_SIGNOFF_CHECKS = $(filter-out check-clock-skew,$(SIGNOFF_CHECKS))
.PHONY: signoff checks-eco1
checks-eco1:
	$(MAKE) --no-print-directory -k $(ECO1_SIGNOFF_CHECKS) eco1-patch-check eco1-patch-check-case check-ir-map $(ECO1_CHECKS)

signoff:
	mkdir -p build/signoff
	{ $(MAKE) --no-print-directory rev2-grt > build/rev2-grt.log 2>&1 && \
	  $(MAKE) --no-print-directory rev3-grt >> build/rev2-grt.log 2>&1; echo $$? > build/rev2-grt.status; } & \
	$(MAKE) --no-print-directory eco1; status=$$?; wait; \
	test $$status = 0 && test "$$(cat build/rev2-grt.status)" = 0 || { tail -n 20 build/rev2-grt.log; exit 1; }
	$(MAKE) --no-print-directory rev2
	$(MAKE) --no-print-directory rev3
	{ $(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_LEVEL_CORES) --record --out build/signoff/puw_engine_rev2 \
	    > build/signoff/puw_engine_rev2.log 2>&1; echo $$? > build/signoff/puw_engine_rev2.status; \
	  $(SIGNOFF) run $(REV3_CONFIG) -j $(SIGNOFF_LEVEL_CORES) --record --out build/signoff/puw_engine_rev3 \
	    > build/signoff/puw_engine_rev3.log 2>&1; echo $$? > build/signoff/puw_engine_rev3.status; } & \
	{ $(MAKE) --no-print-directory checks-rev2 > build/checks-rev2.log 2>&1; echo $$? > build/checks-rev2.status; \
	  $(MAKE) --no-print-directory checks-rev3 > build/checks-rev3.log 2>&1; echo $$? > build/checks-rev3.status; } & \
	{ $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_LEVEL_CORES) --record --out build/signoff/puw_engine > build/signoff/puw_engine.log 2>&1; \
	  echo $$? > build/signoff/puw_engine.status; \
	  $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_LEVEL_CORES) --record --out build/signoff/puw_engine_eco1 > build/signoff/puw_engine_eco1.log 2>&1; \
	  echo $$? > build/signoff/puw_engine_eco1.status; } & \
	{ $(MAKE) --no-print-directory views VIEWS_DEPS= > build/views.log 2>&1; echo $$? > build/views.status; } & \
	{ $(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) > build/checks.log 2>&1; echo $$? > build/checks.status; \
	  $(MAKE) --no-print-directory -k $(ECO1_SIGNOFF_CHECKS) eco1-patch-check eco1-patch-check-case $(ECO1_CHECKS) \
	    > build/checks-eco1.log 2>&1; \
	  echo $$? > build/checks-eco1.status; }; \
	wait; \
	$(MAKE) --no-print-directory check-ir-map >> build/checks.log 2>&1 || echo 2 > build/checks.status; \
	$(MAKE) --no-print-directory check-ir-map $(ECO1_CHECKS) >> build/checks-eco1.log 2>&1 || echo 2 > build/checks-eco1.status; \
	$(MAKE) --no-print-directory check-ir-map $(REV2_CHECKS) >> build/checks-rev2.log 2>&1 || echo 2 > build/checks-rev2.status; \
	$(MAKE) --no-print-directory check-ir-map $(REV3_CHECKS) >> build/checks-rev3.log 2>&1 || echo 2 > build/checks-rev3.status
	@echo "== sign-off, release 1.0"; tail -n 1 build/signoff/puw_engine.log
	@echo "== sign-off, ECO level"; tail -n 1 build/signoff/puw_engine_eco1.log
	@echo "== views: exit status $$(cat build/views.status)"; ls build/views 2>/dev/null || true
	@echo "== own checks, release 1.0"; grep -E '^(FIGURE|FAIL|PASS|SCAN|FOUR_STATE)' build/checks.log || true
	@echo "== own checks, ECO level"; grep -E '^(FIGURE|FAIL|PASS|SCAN|FOUR_STATE)' build/checks-eco1.log || true
	@echo "== sign-off, release 1.2"; tail -n 1 build/signoff/puw_engine_rev2.log
	@echo "== own checks, release 1.2"; grep -E '^(FIGURE|FAIL|PASS|SCAN|FOUR_STATE)' build/checks-rev2.log || true
	@echo "== sign-off, release 1.3"; tail -n 1 build/signoff/puw_engine_rev3.log
	@echo "== own checks, release 1.3"; grep -E '^(FIGURE|FAIL|PASS|SCAN|FOUR_STATE)' build/checks-rev3.log || true
	@for status in build/signoff/puw_engine.status build/signoff/puw_engine_eco1.status build/views.status \
	  build/checks.status build/checks-eco1.status build/signoff/puw_engine_rev2.status build/checks-rev2.status \
	  build/signoff/puw_engine_rev3.status build/checks-rev3.status; do \
	  test "$$(cat $$status)" = 0 || exit 1; done

# Maps of where routing is tight: congestion at global route and the router's
# violations after a pass (ROUTE_PASS, written with -drc_report_iter_step 1)
MAPS = $(abspath build/maps)
ROUTE_PASS ?= 1
.PHONY: congestion-map violation-map
congestion-map: grt
	CONGESTION_DB=build/puw_engine/grt.odb CONGESTION_OUT=$(MAPS)/congestion QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads 1 -exit scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_map.py $(MAPS)/congestion $(MAPS)/congestion.png

violation-map:
	mkdir -p $(MAPS)
	openroad -no_init -threads 1 -python -exit scripts/violation_map.py build/puw_engine/grt.odb \
	  build/puw_engine/reports/asap7/puw_engine/base/5_route_drc.rpt-$(ROUTE_PASS).rpt $(MAPS)/violations-$(ROUTE_PASS).png
