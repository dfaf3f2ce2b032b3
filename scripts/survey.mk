# Survey of a finished clock tree, its hold repair and its power by group.
# The top Makefile includes this file.

SURVEY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SURVEY_RESULTS ?= $(SURVEY_ROOT)/build/eco1/flow/results/asap7/puw_engine/base
SURVEY_DB ?= $(SURVEY_RESULTS)/6_final.odb
SURVEY_SPEF ?= $(SURVEY_RESULTS)/6_final.spef
SURVEY_NETLIST ?= $(SURVEY_RESULTS)/6_final.v
SURVEY_SDC ?= $(SURVEY_ROOT)/constraints/func.sdc
SURVEY_OUT ?= $(SURVEY_ROOT)/build/survey/release-1.1
SURVEY_POWER ?= $(SURVEY_OUT)/power
SURVEY_ARRAY ?= u_network/mac_array
SURVEY_CORNERS ?= SS TT FF
SURVEY_THREADS ?= 3

# Clock wire length from the routed wires (routed), or from the pins' half
# perimeter on a database before routing (estimate). A database without
# wires fails when routed length is asked for.
SURVEY_WIRES ?= routed

OPENROAD_SURVEY = openroad -no_init -no_splash -threads $(SURVEY_THREADS) -exit
SURVEY_INPUTS = SURVEY_DB=$(SURVEY_DB) SURVEY_SPEF=$(SURVEY_SPEF) SURVEY_SDC=$(SURVEY_SDC) SURVEY_OUT=$(SURVEY_OUT)

# A session's SURVEY lines are shown, and a session that stops without its
# own FAIL line gets one.
# $(1) command, $(2) log
survey_session = $(1) > $(2) 2>&1; status=$$?; grep -E '^(SURVEY|FAIL survey:)' $(2); \
	if [ $$status -ne 0 ]; then grep -q '^FAIL survey:' $(2) || echo "FAIL survey: stopped, see $(2)"; exit 1; fi

.PHONY: survey survey-power
survey:
	@mkdir -p $(SURVEY_OUT)
	@$(call survey_session,$(SURVEY_INPUTS) SURVEY_WIRES=$(SURVEY_WIRES) SURVEY_ARRAY=$(SURVEY_ARRAY) \
	  $(OPENROAD_SURVEY) $(SURVEY_ROOT)/scripts/clock_survey.tcl,$(SURVEY_OUT)/clock_survey.log)
	@for corner in $(SURVEY_CORNERS); do \
	  $(call survey_session,$(SURVEY_INPUTS) SURVEY_CORNER=$$corner \
	    $(OPENROAD_SURVEY) $(SURVEY_ROOT)/scripts/clock_arrivals.tcl,$(SURVEY_OUT)/arrivals_$$corner.log); \
	done

# The activity comes from power_ratio.sh, run into SURVEY_POWER unless its
# SAIF files there were made from the same netlist.
survey-power:
	@mkdir -p $(SURVEY_POWER)
	@test -r $(SURVEY_NETLIST) || { echo "FAIL survey: cannot read $(SURVEY_NETLIST)"; exit 1; }
	@netlist_sum=$$(sha256sum < $(SURVEY_NETLIST) | cut -c1-64); \
	if [ "$$(cat $(SURVEY_POWER)/netlist.sha 2>/dev/null)" != "$$netlist_sum" ] || \
	  [ ! -s $(SURVEY_POWER)/workload.saif ] || [ ! -s $(SURVEY_POWER)/virus.saif ]; then \
	  rm -f $(SURVEY_POWER)/netlist.sha; \
	  $(SURVEY_ROOT)/scripts/power_ratio.sh $(SURVEY_NETLIST) $(SURVEY_SDC) $(SURVEY_POWER) \
	    || { echo "FAIL survey: power_ratio.sh stopped on $(SURVEY_NETLIST)"; exit 1; }; \
	  echo $$netlist_sum > $(SURVEY_POWER)/netlist.sha; \
	fi
	@$(call survey_session,SURVEY_POWER=$(SURVEY_POWER) SURVEY_SDC=$(SURVEY_SDC) SURVEY_OUT=$(SURVEY_OUT) \
	  sta -no_init -no_splash -exit $(SURVEY_ROOT)/scripts/power_groups.tcl,$(SURVEY_OUT)/power_groups.log)

# Start of each functional hold buffer's worst hold path at FF, after
# `make survey` has written hold_buffers.tsv into SURVEY_OUT
.PHONY: survey-hold-starts
survey-hold-starts:
	@mkdir -p $(SURVEY_OUT)
	@$(call survey_session,$(SURVEY_INPUTS) $(OPENROAD_SURVEY) $(SURVEY_ROOT)/scripts/hold_starts.tcl,$(SURVEY_OUT)/hold_starts.log)

# scan_en in scan shift at the slow and fast corners: which flip-flops it
# reaches on each clock, which of them have a setup and a hold check from it,
# and the worst slack of each (scripts/scan_en_timing.tcl). Release 1.3's
# finished database and its own scan-shift constraints unless told otherwise.
SCAN_EN_RESULTS ?= $(SURVEY_ROOT)/build/rev3/flow/results/asap7/puw_engine/base
SCAN_EN_SDC ?= $(SURVEY_ROOT)/build/rev3/src/constraints/scan_shift.sdc
SCAN_EN_OUT ?= $(SURVEY_ROOT)/build/survey/scan-en
SCAN_EN_CORNERS ?= SS FF
.PHONY: survey-scan-en
survey-scan-en:
	@mkdir -p $(SCAN_EN_OUT)
	@for corner in $(SCAN_EN_CORNERS); do \
	  $(call survey_session,SURVEY_DB=$(SCAN_EN_RESULTS)/6_final.odb SURVEY_SPEF=$(SCAN_EN_RESULTS)/6_final.spef \
	    SURVEY_SDC=$(SCAN_EN_SDC) SURVEY_CORNER=$$corner \
	    $(OPENROAD_SURVEY) $(SURVEY_ROOT)/scripts/scan_en_timing.tcl,$(SCAN_EN_OUT)/scan_en_$$corner.log); \
	done
