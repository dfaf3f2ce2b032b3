# Our own sign-off checks of puw_engine, for the figures that signoff does not
# measure. The top Makefile includes this file.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/puw_engine
CHECKS_RESULTS ?= $(CHECKS_BUILD)/results/asap7/puw_engine/base
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 3

# Inputs
SKEW_DB ?= $(CHECKS_BUILD)/cts.odb
SKEW_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc
SLVT_DESIGN ?= $(CHECKS_BUILD)/final.odb
SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
FINAL_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc
POWER_BENCH ?= $(CHECKS_ROOT)/tb/puw_engine_tb.sv
SCAN_NETLIST ?= $(FINAL_NETLIST)
PYTHON_EXE ?= python3
IR_DIR ?= $(CHECKS_ROOT)/build/signoff/puw_engine/ir
FOUR_STATE_RTL ?= $(CHECKS_ROOT)/rtl

OPENROAD_CHECK = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CASES = $(CHECKS_OUT)/cases

# Routed database and its parasitics
# One set of extraction rules serves every ASAP7 corner, so the final stage's
# SPEF stands for SS, TT and FF alike (the views' slow and fast SPEF and a
# typical extraction were identical to it past the header, run whole-1).
ROUTED_DB ?= $(CHECKS_BUILD)/final.odb
ROUTED_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc
ROUTED_SPEF ?= $(CHECKS_RESULTS)/6_final.spef

.PHONY: checks check-clock-skew check-slvt check-power-ratio check-scan check-four-state check-ir-map
CHECK_TARGETS = check-clock-skew check-clock-skew-routed check-slvt check-power-ratio check-scan check-four-state \
	check-ir-map
checks: $(CHECK_TARGETS)

check-clock-skew:
	SKEW_DB=$(SKEW_DB) SKEW_SDC=$(SKEW_SDC) $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/clock_skew.tcl

# Skew on the routed database at each corner
ROUTED_SKEW = check-clock-skew-routed-ss check-clock-skew-routed-tt check-clock-skew-routed-ff
.PHONY: check-clock-skew-routed $(ROUTED_SKEW)
check-clock-skew-routed: $(ROUTED_SKEW)

$(ROUTED_SKEW): check-clock-skew-routed-%:
	SKEW_DB=$(ROUTED_DB) SKEW_SDC=$(ROUTED_SDC) SKEW_CORNER=$$(echo $* | tr a-z A-Z) \
	  SKEW_SPEF=$(ROUTED_SPEF) SKEW_LABEL=routed_$* $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/clock_skew.tcl


# Leaf nets of the routed clock trees at TT, worst slew first
.PHONY: clock-leaves
clock-leaves: $(ROUTED_SPEF)
	LEAVES_DB=$(ROUTED_DB) LEAVES_SDC=$(ROUTED_SDC) LEAVES_SPEF=$(ROUTED_SPEF) \
	  $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/clock_leaves.tcl

check-slvt:
	SLVT_DESIGN=$(SLVT_DESIGN) $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/slvt_share.tcl

check-power-ratio:
	POWER_BENCH=$(POWER_BENCH) $(CHECKS_ROOT)/scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_SDC) $(CHECKS_OUT)/power

check-scan:
	$(CHECKS_ROOT)/scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_OUT)/scan

check-four-state:
	$(CHECKS_ROOT)/scripts/four_state.sh $(FOUR_STATE_RTL) $(CHECKS_OUT)/four_state

check-ir-map:
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/ir_map.py $(IR_DIR) $(CHECKS_OUT)/ir_map

# Bad inputs
# Each case feeds a check a broken copy of its input. The case passes only
# when the check fails with the expected message, so a check that stops for
# another reason is not taken for one that works.
# $(1) command, $(2) log, $(3) expected message (extended regular expression)
expect_failure = $(1) > $(2) 2>&1; status=$$?; grep -E '^(FAIL|FIGURE|SCAN|FOUR_STATE)' $(2); \
	if [ $$status -ne 0 ] && grep -Eq '$(3)' $(2); then echo "checks: failed on a bad input, as it must"; \
	else echo "checks: no expected failure in $(2)"; exit 1; fi

.PHONY: check-cases check-case-skew check-case-skew-routed check-case-slvt check-case-power check-case-scan-si \
	check-case-scan-se check-case-four-state check-case-ir-map
check-cases: check-case-skew check-case-skew-routed check-case-slvt check-case-power check-case-scan-si \
	check-case-scan-se check-case-four-state check-case-ir-map

# Eight buffers ahead of one flop's clock pin
check-case-skew:
	mkdir -p $(CASES)
	SKEW_DB=$(SKEW_DB) SKEWED_DB=$(CASES)/skewed_cts.odb \
	  $(OPENROAD_CHECK) $(CHECKS_ROOT)/tests/cases/checks/skewed_clock.tcl
	@$(call expect_failure,SKEW_DB=$(CASES)/skewed_cts.odb SKEW_SDC=$(SKEW_SDC) \
	  $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/clock_skew.tcl,$(CASES)/skew.log,^FAIL clock_skew: .* above 80 ps)

# The same eight buffers on the routed database, timed at TT with its SPEF
check-case-skew-routed: $(ROUTED_SPEF)
	mkdir -p $(CASES)
	SKEW_DB=$(ROUTED_DB) SKEWED_DB=$(CASES)/skewed_final.odb \
	  $(OPENROAD_CHECK) $(CHECKS_ROOT)/tests/cases/checks/skewed_clock.tcl
	@$(call expect_failure,SKEW_DB=$(CASES)/skewed_final.odb SKEW_SDC=$(ROUTED_SDC) SKEW_CORNER=TT \
	  SKEW_SPEF=$(ROUTED_SPEF) SKEW_LABEL=routed_tt $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/clock_skew.tcl,$(CASES)/skew_routed.log,^FAIL clock_skew_routed_tt: .* above 80 ps)

# Every LVT and RVT cell of the synthesized netlist swapped to SLVT
check-case-slvt:
	mkdir -p $(CASES)
	sed -E 's/(_ASAP7_75t_)(L|R)([[:space:](])/\1SL\3/' $(SYNTH_NETLIST) > $(CASES)/slvt_heavy.v
	@$(call expect_failure,SLVT_DESIGN=$(CASES)/slvt_heavy.v \
	  $(OPENROAD_CHECK) $(CHECKS_ROOT)/scripts/slvt_share.tcl,$(CASES)/slvt.log,^FAIL slvt_share: .* above 35%)

# The two runs' activity exchanged, from what check-power-ratio left
POWER_RUN_NETLIST ?= $(CHECKS_OUT)/power/netlist.v
check-case-power:
	mkdir -p $(CASES)
	test -s $(CHECKS_OUT)/power/workload.saif
	test -s $(CHECKS_OUT)/power/virus.saif
	@$(call expect_failure,POWER_NETLIST=$(POWER_RUN_NETLIST) POWER_SDC=$(POWER_SDC) \
	  POWER_WORKLOAD=$(CHECKS_OUT)/power/virus.saif POWER_VIRUS=$(CHECKS_OUT)/power/workload.saif \
	  sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/power_ratio.tcl,$(CASES)/power.log,^FAIL power_ratio: .* below 1.2)

# The first SI pin in the netlist tied low, which cuts its chain
check-case-scan-si:
	mkdir -p $(CASES)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_NETLIST) > $(CASES)/scan_si_cut.v
	@$(call expect_failure,$(CHECKS_ROOT)/scripts/scan_shift.sh \
	  $(CASES)/scan_si_cut.v $(CASES)/scan_si_cut,$(CASES)/scan_si.log,^FAIL scan_chains: chain [0-9]+ )

# The first SE pin in the netlist tied low, so that flop captures D in shift
check-case-scan-se:
	mkdir -p $(CASES)
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(SCAN_NETLIST) > $(CASES)/scan_se_low.v
	@$(call expect_failure,$(CHECKS_ROOT)/scripts/scan_shift.sh \
	  $(CASES)/scan_se_low.v $(CASES)/scan_se_low,$(CASES)/scan_se.log,SCAN FAIL: 1 of 16 chains broken)

# A reset synchronizer whose input is cut, so the core never leaves X
check-case-four-state:
	rm -rf $(CASES)/rtl_reset_cut
	mkdir -p $(CASES)
	cp -r $(FOUR_STATE_RTL) $(CASES)/rtl_reset_cut
	sed -i 's/sync_meta <= rst_n_in;/sync_meta <= sync_meta;/' $(CASES)/rtl_reset_cut/puw_reset_sync.sv
	grep -q 'sync_meta <= sync_meta;' $(CASES)/rtl_reset_cut/puw_reset_sync.sv
	@$(call expect_failure,$(CHECKS_ROOT)/scripts/four_state.sh \
	  $(CASES)/rtl_reset_cut $(CASES)/four_state,$(CASES)/four_state.log,^FOUR_STATE FAIL)

# A voltage file with its header only, and one missing
check-case-ir-map:
	rm -rf $(CASES)/ir_empty $(CASES)/ir_missing
	mkdir -p $(CASES)/ir_empty $(CASES)/ir_missing
	echo "Instance,Terminal,Layer,X location,Y location,Voltage" > $(CASES)/ir_empty/VDD.voltage.csv
	cp $(CASES)/ir_empty/VDD.voltage.csv $(CASES)/ir_empty/VSS.voltage.csv
	cp $(CASES)/ir_empty/VDD.voltage.csv $(CASES)/ir_missing/VDD.voltage.csv
	echo "u_cell,VDD,M1,1.0,1.0,0.699" >> $(CASES)/ir_missing/VDD.voltage.csv
	@$(call expect_failure,$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/ir_map.py $(CASES)/ir_empty $(CASES)/ir_map \
	  --supply 0.7,$(CASES)/ir_empty.log,^FAIL ir_map: .*VDD.voltage.csv holds no nodes)
	@$(call expect_failure,$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/ir_map.py $(CASES)/ir_missing $(CASES)/ir_map \
	  --supply 0.7,$(CASES)/ir_missing.log,^FAIL ir_map: missing .*VSS.voltage.csv)

# IR
# Bump offset sweep of our own IR study on a routed database, at the
# per-instance power of a sign-off run: both rails at every offset of the
# array over one period, VDD or VSS on the first bump, then in finer steps
# around the worst few. Point IR_SWEEP_DB and IR_SWEEP_POWER at a new database
# and its sign-off power to run it again.
IR_SWEEP_DB ?= $(CHECKS_RESULTS)/6_final.odb
IR_SWEEP_POWER ?= $(CHECKS_ROOT)/build/signoff/puw_engine/power/instances.tsv
IR_SWEEP_OUT ?= $(CHECKS_OUT)/ir_sweep
IR_SWEEP_STEPS ?= 0 10 20 30 40
IR_SWEEP_FINE ?= 5
# The finer steps go round this many of the worst coarse cases. A bump on the
# block's edge feeds only once its landing covers 0.5 um of a strap of its
# rail, so the drop jumps between offsets, and the worst coarse case need not
# lie next to the worst case: on the grid of commit 06d3715 the coarse worst
# was VSS at (40, 0) um with VDD first (14.44 mV), while VDD at (45, 40) um
# with VSS first read 16.03 mV (run ir-grid-1).
IR_SWEEP_REFINE ?= 3
IR_SWEEP_SUPPLY ?= 0.7
# Maps turn red at 2.4% of 0.7 V, the specification's limit at virus power.
IR_MAP_SCALE_MV ?= 16.8
OPENROAD_IR = openroad -no_init -no_splash -threads 1

IR_SWEEP_SESSIONS ?= 2
# Sheet resistances of M8 and M9 as the kit gives them to sign-off's ir check
# (listed in its script), in place of the flow's estimates from the extraction
# rules (0.336 and 0.356 ohm per square), with which the study read the
# worst drop 10% lower (19.6 against 21.7 mV, run ir-grid-1).
IR_LAYER_OHMS ?= M8 0.401 M9 0.401

# $(1) stage folder, $(2) bump_sources.py offsets
# The cases of a stage are split between single-thread sessions.
define ir_sweep_stage
	rm -rf $(1)
	mkdir -p $(1)
	$(OPENROAD_IR) -python -exit $(CHECKS_ROOT)/scripts/bump_sources.py --db $(IR_SWEEP_DB) $(2) \
	  --supply $(IR_SWEEP_SUPPLY) --vsrc $(1)/CASE/RAIL.vsrc > $(1)/bumps.log
	cases=$$(cd $(1) && ls -d *_V??); pids=; \
	for part in $$(seq 0 $$(( $(IR_SWEEP_SESSIONS) - 1 ))); do \
	  part_cases="$$(echo $$cases | tr ' ' '\n' | awk -v part=$$part -v parts=$(IR_SWEEP_SESSIONS) 'NR % parts == part')"; \
	  test -n "$$part_cases" || continue; \
	  IR_DB=$(IR_SWEEP_DB) IR_POWER=$(IR_SWEEP_POWER) IR_SUPPLY=$(IR_SWEEP_SUPPLY) IR_OUT=$(1) \
	    IR_LAYER_OHMS="$(IR_LAYER_OHMS)" \
	    IR_SOURCES=$(1)/CASE/RAIL.vsrc IR_TABLE=$(1)/drops.$$part.tsv IR_CASES="$$part_cases" \
	    $(OPENROAD_IR) -exit $(CHECKS_ROOT)/scripts/ir_study.tcl > $(1)/study.$$part.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "ir-sweep: a session of $(1) failed, see $(1)/study.*.log"; exit 1; fi
	(head -n 1 $$(ls $(1)/drops.*.tsv | head -n 1); tail -q -n +2 $(1)/drops.*.tsv) > $(1)/drops.tsv
endef

# Case of the largest drop on either rail
ir_worst = awk -F'\t' 'NR > 1 { drop = $$2 > $$7 ? $$2 : $$7; if (drop > worst) { worst = drop; found = $$1 } } \
	END { if (found == "") exit 1; print found }' $(1)

.PHONY: ir-sweep ir-bumps
ir-sweep:
	test -s $(IR_SWEEP_DB)
	test -s $(IR_SWEEP_POWER)
	$(call ir_sweep_stage,$(IR_SWEEP_OUT)/coarse,$(foreach x,$(IR_SWEEP_STEPS),$(foreach y,$(IR_SWEEP_STEPS),--offset $(x) $(y))) \
	  --first VDD VSS)
	tops=$$(awk -F'\t' 'NR > 1 { print ($$2 > $$7 ? $$2 : $$7), $$1 }' $(IR_SWEEP_OUT)/coarse/drops.tsv | \
	  sort -rn | head -n $(IR_SWEEP_REFINE) | awk '{ print $$2 }'); \
	test -n "$$tops" || { echo "ir-sweep: no coarse case to refine"; exit 1; }; \
	rm -rf $(IR_SWEEP_OUT)/fine-*; n=0; \
	for top in $$tops; do set -- $${top//_/ }; n=$$((n + 1)); \
	  $(MAKE) --no-print-directory ir-sweep-fine IR_SWEEP_FINE_OUT=$(IR_SWEEP_OUT)/fine-$$n \
	    IR_SWEEP_AROUND="--offset $$1 $$2 --first $$3 --around $(IR_SWEEP_FINE)" || exit 1; \
	done
	(cat $(IR_SWEEP_OUT)/coarse/drops.tsv; tail -q -n +2 $(IR_SWEEP_OUT)/fine-*/drops.tsv) > $(IR_SWEEP_OUT)/drops.tsv
	worst=$$($(call ir_worst,$(IR_SWEEP_OUT)/drops.tsv)) || exit 1; echo $$worst > $(IR_SWEEP_OUT)/worst.txt; \
	column -t -s $$'\t' $(IR_SWEEP_OUT)/drops.tsv; \
	awk -F'\t' -v worst=$$worst '$$1 == worst { printf "ir-sweep: worst case %s, VDD %s mV (%s%%) at %s, VSS %s mV (%s%%) at %s\n", \
	  $$1, $$2, $$3, $$4, $$7, $$8, $$9 }' $(IR_SWEEP_OUT)/drops.tsv; \
	folder=$$(ls -d $(IR_SWEEP_OUT)/*/$$worst | head -n 1); \
	$(PYTHON_EXE) $(CHECKS_ROOT)/scripts/ir_map.py $$folder $(IR_SWEEP_OUT)/maps --supply $(IR_SWEEP_SUPPLY) \
	  --bin-um 2 --scale-mv $(IR_MAP_SCALE_MV)

.PHONY: ir-sweep-fine
ir-sweep-fine:
	$(call ir_sweep_stage,$(IR_SWEEP_FINE_OUT),$(IR_SWEEP_AROUND))

# Sign-off's feed points at the sweep's worst case
ir-bumps:
	set -- $$(sed 's/_/ /g' $(IR_SWEEP_OUT)/worst.txt); \
	$(OPENROAD_IR) -python -exit $(CHECKS_ROOT)/scripts/bump_sources.py --db $(IR_SWEEP_DB) \
	  --offset $$1 $$2 --first $$3 --toml $(CHECKS_ROOT)/signoff/puw_engine.bumps.toml
