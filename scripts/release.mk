# Release digests and re-sign-off of earlier releases

RELEASE_CHECKS_DIR ?= build/release_checks
RELEASE_DIGESTS ?= signoff/release_digests.txt
RELEASE_SUBMAKE = $(MAKE) --no-print-directory

# Final layouts and netlists of 1.0 to 1.3
# Recursive, so that the order of the includes does not matter
RELEASE_1_0_FILES = $(LANE_DIR)/pli_lane.routed.def $(LANE_DIR)/pli_lane.routed.v $(LANE_GDS) \
  $(TOP_DIR)/rila_pli.final.def $(TOP_DIR)/rila_pli.final.v $(TOP_GDS)
RELEASE_1_1_FILES = $(ECO_DIR)/rila_pli.final.def $(ECO_DIR)/rila_pli.final.v $(ECO_GDS)
RELEASE_1_2_FILES = $(R12_LANE_DIR)/pli_lane.routed.def $(R12_LANE_DIR)/pli_lane.routed.v $(R12_LANE_GDS) \
  $(R12_TOP_DIR)/rila_pli.final.def $(R12_TOP_DIR)/rila_pli.final.v $(R12_TOP_GDS)
RELEASE_1_3_FILES = $(R13_FINAL).def $(R13_FINAL).v $(R13_GDS)
RELEASE_DIGEST_ENTRIES = $(addprefix 1.0=,$(RELEASE_1_0_FILES)) $(addprefix 1.1=,$(RELEASE_1_1_FILES)) \
  $(addprefix 1.2=,$(RELEASE_1_2_FILES)) $(addprefix 1.3=,$(RELEASE_1_3_FILES))

RELEASE_DIGESTS_NOTE := The 1.0 and 1.1 files built on earlier machines were not kept. These digests come from a rebuild \
  of the unchanged release sources (those of 7d1021e) at 8 layout threads on this machine.
RELEASE_DIGESTS_NOTE_1_3 := The 1.3 files are those of the development tree. Their DEF and netlist equal byte for byte, and their GDS \
  in layout content, those that the clean checkout of commit 15d7333 built for release 1.3.
RELEASE_DIGESTS_NOTE_1_2 := The 1.2 files are those of the development tree's runs. Their DEFs equal byte for byte \
  those that the clean checkout of commit 84cc369 built, and their GDS files equal its GDS files in layout content.

.PHONY: release-digests release-digests-write release-digests-bad signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

# Compare the built files with the committed digests
# No prerequisites, so that the check never rebuilds what it is meant to compare
release-digests:
	$(PYTHON) scripts/release_digests.py check --digests $(RELEASE_DIGESTS) $(RELEASE_DIGEST_ENTRIES)

release-digests-write:
	$(PYTHON) scripts/release_digests.py write --out $(RELEASE_DIGESTS) --command "make release-digests-write" \
	  --note "$(RELEASE_DIGESTS_NOTE)" --note "$(RELEASE_DIGESTS_NOTE_1_2)" \
	  --note "$(RELEASE_DIGESTS_NOTE_1_3)" $(RELEASE_DIGEST_ENTRIES)

# A changed digest and a missing entry must both fail, and nothing else
# The case is made afresh from small files, so that it needs no build and follows the script.
RELEASE_CASES := tests/cases/release_digests
RELEASE_CASE_DIR := $(RELEASE_CHECKS_DIR)/case
RELEASE_CASE_ENTRIES := 1.0=$(RELEASE_CASE_DIR)/lane.routed.def 1.0=$(RELEASE_CASE_DIR)/lane.routed.v 1.1=$(RELEASE_CASE_DIR)/top.gds

release-digests-bad: CHECKS_DIR := $(RELEASE_CHECKS_DIR)
release-digests-bad:
	rm -rf $(RELEASE_CASE_DIR)
	mkdir -p $(RELEASE_CASE_DIR)
	cp $(RELEASE_CASES)/lane.routed.def $(RELEASE_CASES)/lane.routed.v $(RELEASE_CASE_DIR)/
	$(PYTHON) $(RELEASE_CASES)/make_gds.py $(RELEASE_CASE_DIR)/top.gds
	$(PYTHON) scripts/release_digests.py write --out $(RELEASE_CASE_DIR)/good.txt --command "make release-digests-bad" \
	  --commit case $(RELEASE_CASE_ENTRIES)
	$(PYTHON) scripts/release_digests.py check --digests $(RELEASE_CASE_DIR)/good.txt $(RELEASE_CASE_ENTRIES)
	awk '/lane[.]routed[.]v$$/ { next } /top[.]gds$$/ { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' \
	  $(RELEASE_CASE_DIR)/good.txt > $(RELEASE_CASE_DIR)/bad.txt
	$(call expect_failure,$@,$(PYTHON) scripts/release_digests.py check --digests $(RELEASE_CASE_DIR)/bad.txt $(RELEASE_CASE_ENTRIES),\
	  'top.gds differs from release 1.1' 'no digest for $(RELEASE_CASE_DIR)/lane.routed.v')
	test $$(grep -c 'FAIL' $(RELEASE_CHECKS_DIR)/$@.log) -eq 2 || { echo "$@: other entries failed too"; exit 1; }

# Re-sign-off of 1.0, lane and top, from their sources, with 1.0's own checks
# The sub-make stays out of the recipe's own text, so that make -n prints the steps and runs none.
signoff-1.0:
	mkdir -p $(SIGNOFF_DIR)
	scripts/ci_steps.sh \
	  "lane-layout=$(RELEASE_SUBMAKE) gds-lane views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "top-layout=$(RELEASE_SUBMAKE) gds-top picture-final LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane=$(call signoff_step,pli_lane)" \
	  "signoff-top=$(call signoff_step,rila_pli)" \
	  "lane-sources=$(PYTHON) scripts/lane_sources.py check --top-def $(TOP_FINAL_DEF) --lane-lef $(LANE_VIEWS_DIR)/pli_lane.lef --toml signoff/pli_lane.toml" \
	  "lane-sources-bad=$(RELEASE_SUBMAKE) lane-sources-bad" \
	  "flat-timing=$(RELEASE_SUBMAKE) flat-timing FLAT_TOP_OUT=$(SIGNOFF_DIR)/rila_pli FLAT_LANE_OUT=$(SIGNOFF_DIR)/pli_lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "check-ir-sum=$(RELEASE_SUBMAKE) check-ir-sum" \
	  "check-top-drop=$(RELEASE_SUBMAKE) check-top-drop" \
	  "check-top-drop-bad=$(RELEASE_SUBMAKE) check-top-drop-bad" \
	  "four-state=$(RELEASE_SUBMAKE) four-state FOUR_STATE_LANE_NETLIST=$(LANE_FINAL_NETLIST)" \
	  "check-floorplan-lane=$(RELEASE_SUBMAKE) check-floorplan-lane" \
	  "check-floorplan-top=$(RELEASE_SUBMAKE) check-floorplan-top $(FINAL_CHECK_VARIABLES)" \
	  "check-memory-paths=$(RELEASE_SUBMAKE) check-memory-paths $(FINAL_CHECK_VARIABLES)" \
	  "check-vt-lane=$(RELEASE_SUBMAKE) check-vt-lane $(FINAL_CHECK_VARIABLES)" \
	  "check-vt-top=$(RELEASE_SUBMAKE) check-vt-top $(FINAL_CHECK_VARIABLES)" \
	  "scan-shift-lane=$(RELEASE_SUBMAKE) scan-shift-lane $(FINAL_CHECK_VARIABLES)" \
	  "scan-shift-top=$(RELEASE_SUBMAKE) scan-shift-top $(FINAL_CHECK_VARIABLES)" \
	  "budget-table=$(RELEASE_SUBMAKE) budget-table" \
	  "budget-table-bad=$(RELEASE_SUBMAKE) budget-table-bad" \
	  "cell-breakdown=$(RELEASE_SUBMAKE) cell-breakdown" \
	  "cell-breakdown-bad=$(RELEASE_SUBMAKE) cell-breakdown-bad" \
	  "handoff=$(RELEASE_SUBMAKE) handoff-1.0 LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "handoff-lef-bad=$(RELEASE_SUBMAKE) handoff-lef-bad" \
	  "handoff-ports-bad=$(RELEASE_SUBMAKE) handoff-ports-bad"

# Re-sign-off of 1.1 and its own checks
# Those checks read the lane's sign-off run in build/signoff/pli_lane, so signoff-1.0 goes first.
signoff-1.1:
	mkdir -p $(SIGNOFF_DIR)
	scripts/ci_steps.sh \
	  "lane-layout=$(RELEASE_SUBMAKE) gds-lane views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "eco-layout=$(RELEASE_SUBMAKE) eco-gds eco-picture eco-report LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "eco-frozen-list=$(RELEASE_SUBMAKE) eco-frozen-list" \
	  "eco-frozen-list-bad=$(RELEASE_SUBMAKE) eco-frozen-list-bad" \
	  "signoff-eco1=$(call signoff_step,$(ECO_NAME))" \
	  $(ECO_SIGNOFF_STEPS)

# Re-sign-off of 1.2 and its own checks
signoff-1.2:
	mkdir -p $(SIGNOFF_DIR)
	scripts/ci_steps.sh \
	  "r12-lane-layout=$(RELEASE_SUBMAKE) r12-gds-lane r12-views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "r12-top-layout=$(RELEASE_SUBMAKE) r12-gds-top r12-picture LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane-r12=$(call signoff_step,pli_lane_r12)" \
	  "signoff-top-r12=$(call signoff_step,rila_pli_r12)" \
	  $(R12_SIGNOFF_STEPS)

# Re-sign-off of 1.3 and its own checks
# The 1.3 top reads lane 1.2's sign-off run, so the lane is signed off again first.
signoff-1.3:
	mkdir -p $(SIGNOFF_DIR)
	scripts/ci_steps.sh \
	  "r12-lane-layout=$(RELEASE_SUBMAKE) r12-gds-lane r12-views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "r12-top-layout=$(RELEASE_SUBMAKE) r12-gds-top r12-picture LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "r13-layout=$(RELEASE_SUBMAKE) r13-synth r13-layout LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane-r12=$(call signoff_step,pli_lane_r12)" \
	  "signoff-top-r13=$(call signoff_step,$(R13_NAME))" \
	  $(R13_SIGNOFF_STEPS)
