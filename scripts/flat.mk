# Flat timing of the top with its eight lanes

# The sessions run in a make of their own, which reads this file and the tools include alone
ifeq ($(origin layout),undefined)
include tools/tools.mk
endif

FLAT_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

FLAT_TOP_OUT ?= build/signoff/rila_pli
FLAT_LANE_OUT ?= build/signoff/pli_lane
FLAT_DIR ?= build/flat
FLAT_MODES := func mbist shift capture
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_CASE := tests/cases/flat_timing
FLAT_CASE_DIR := $(FLAT_DIR)/cases

# Development switches of the script, such as FLAT_TOP=pli_lane FLAT_LANES=0 for the lane alone
FLAT_SESSION_VARS ?=
unexport FLAT_TOP FLAT_SDC FLAT_LANES FLAT_SKIP_SPEF FLAT_REPORT_SCRIPT

# Constraints of the sessions, and a script that each session sources for reports of its own
# Left empty, the session reads constraints/rila_pli.sdc and writes its usual reports alone.
FLAT_TOP_SDC ?=
FLAT_REPORT ?=
FLAT_SETTINGS = $(if $(FLAT_TOP_SDC),FLAT_SDC=$(FLAT_TOP_SDC)) $(if $(FLAT_REPORT),FLAT_REPORT_SCRIPT=$(FLAT_REPORT))

.PHONY: flat-timing flat-timing-bad

# Every session, then the table
# A session that fails leaves no figures, and the summary names it. Each starts afresh, since
# the sign-off folders are the inputs and make cannot see into them.
flat-timing:
	rm -f $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt)
	-$(MAKE) --no-print-directory -k -f scripts/flat.mk $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/figures.txt) \
	  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LANE_OUT=$(FLAT_LANE_OUT) FLAT_DIR=$(FLAT_DIR) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) FLAT_SESSION_VARS="$(FLAT_SESSION_VARS)" \
	  FLAT_TOP_SDC=$(FLAT_TOP_SDC) FLAT_REPORT=$(FLAT_REPORT)
	$(PYTHON) scripts/flat_summary.py --dir $(FLAT_DIR) --sessions "$(FLAT_SESSIONS)"

# One mode at one corner
$(FLAT_DIR)/%/figures.txt: scripts/flat_timing.tcl $(FLAT_TOP_SDC) $(FLAT_REPORT)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call layout,scripts/flat_timing.tcl,$(@D)/flat_timing.log,$(FLAT_SETTINGS) $(FLAT_SESSION_VARS) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LANE_OUT=$(FLAT_LANE_OUT) \
	  FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_RESULTS=$(@D))
	grep '^flat_timing: ' $(@D)/flat_timing.log
	test -s $@

# Bad cases
# The good case must pass first, so that each bad case fails for its own fault alone.
# The cases have no sign-off run whose port budgets the session could compare.
FLAT_CASE_VARS = FLAT_LANE_OUT=$(FLAT_CASE)/lane FLAT_TOP_OUT=$(FLAT_CASE)/top FLAT_SDC=$(FLAT_CASE)/case.sdc \
  FLAT_MODE=func FLAT_CORNER=slow FLAT_COMPARE_REFERENCE=0

# A case that must fail with every reason on a FAIL line
# $(call flat_fails,NAME,VARIABLES,REASONS)
define flat_fails
	rm -rf $(FLAT_CASE_DIR)/$(1)
	mkdir -p $(FLAT_CASE_DIR)/$(1)
	$(call layout_fails,scripts/flat_timing.tcl,$(FLAT_CASE_DIR)/$(1)/flat_timing.log,$(FLAT_CASE_VARS) $(2) FLAT_RESULTS=$(FLAT_CASE_DIR)/$(1))
	grep '^flat_timing: FAIL' $(FLAT_CASE_DIR)/$(1)/flat_timing.log | head -8
	for reason in $(3); do \
	  grep -q -e "^flat_timing: FAIL.*$$reason" $(FLAT_CASE_DIR)/$(1)/flat_timing.log \
	    || { echo "flat-timing-bad: $(1): no FAIL line names '$$reason'"; exit 1; }; \
	done
	echo "flat-timing-bad: $(1) failed as it must"
endef

flat-timing-bad:
	rm -rf $(FLAT_CASE_DIR)/good
	mkdir -p $(FLAT_CASE_DIR)/good
	$(call layout,scripts/flat_timing.tcl,$(FLAT_CASE_DIR)/good/flat_timing.log,$(FLAT_CASE_VARS) FLAT_RESULTS=$(FLAT_CASE_DIR)/good)
	grep '^flat_timing: ' $(FLAT_CASE_DIR)/good/flat_timing.log
	test -s $(FLAT_CASE_DIR)/good/figures.txt
	$(call flat_fails,skipped_lane,FLAT_SKIP_SPEF='g_lane[3].g_built.u_lane',\
	  'loaded nets in g_lane\[3\]\.g_built\.u_lane lack' 'net driven by g_lane\[3\]\.g_built\.u_lane/u_reg/QN')
	$(call flat_fails,seven_lanes,FLAT_TOP_OUT=$(FLAT_CASE)/top_seven,'holds 7 instances of pli_lane.*not 8')
	$(call flat_fails,unextracted_lane,FLAT_LANE_OUT=$(FLAT_CASE)/lane_unextracted,'missing file .*lane_unextracted/parasitics/SS.spef')
	$(call flat_fails,lane_reference,FLAT_REFERENCE_SCOPE=all,'port budgets of clk count from g_lane\[[0-7]\]\.g_built\.u_lane/.*a register of a lane')
	$(call flat_fails,open_port,FLAT_LANE_OUT=$(FLAT_CASE)/lane_open_port,'port d_in of pli_lane has cells behind it and no net')

.DEFAULT_GOAL := $(FLAT_SAVED_GOAL)
