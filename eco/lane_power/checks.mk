# Release 1.4: power tables and own checks

R14_CHECKS_DIR ?= build/r14_checks
R14_POWER_CASE_DIR := $(R14_CHECKS_DIR)/power_case

.PHONY: r14-power-base r14-power-lane r14-power-breakdown-bad

# Break a lane sign-off run's power down by part, macro pin and register group
# $(call r14_power_table,RUN FOLDER,TITLE,OUTPUT)
r14_power_table = $(PYTHON) scripts/power_breakdown.py --run $(1) --name "$(2)" --json $(3:.rst=.json) > $(3).partial \
  && mv $(3).partial $(3) || { cat $(3).partial; rm -f $(3).partial; exit 1; }

# 1.2's lane, the base of every 1.4 figure, at the workload and idle
r14-power-base:
	mkdir -p $(R14_CHECKS_DIR)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r12,lane 1.2 at the workload,runs/r14_power_r12_workload.rst)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r12_idle,lane 1.2 idle,runs/r14_power_r12_idle.rst)

# 1.4's lane, at the workload and idle
r14-power-lane:
	mkdir -p $(R14_CHECKS_DIR)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r14,lane 1.4 at the workload,$(R14_CHECKS_DIR)/power_r14_workload.rst)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r14_idle,lane 1.4 idle,$(R14_CHECKS_DIR)/power_r14_idle.rst)

# A run folder whose instances do not add up to its power, and one with an unparsed line, must fail
r14-power-breakdown-bad: CHECKS_DIR := $(R14_CHECKS_DIR)
r14-power-breakdown-bad:
	rm -rf $(R14_POWER_CASE_DIR)
	for case in none dropped_row unparsed; do \
	  $(PYTHON) tests/cases/power_breakdown/make_case.py --out $(R14_POWER_CASE_DIR)/$$case --bad $$case || exit 1; done
	$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/none --name case > $(R14_CHECKS_DIR)/$@-good.log
	$(call expect_failure,$@-dropped,$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/dropped_row --name case,'the parts sum to')
	$(call expect_failure,$@-unparsed,$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/unparsed --name case,'unparsed activity line')
