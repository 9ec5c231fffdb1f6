# Release 1.5: sign-off runs and own checks

R15_LANE_RUN ?= $(SIGNOFF_DIR)/pli_lane_r15
R15_TOP_RUN ?= $(SIGNOFF_DIR)/rila_pli_r15
R15_FINAL := $(R15_DIR)/rila_pli.final
R15_SUBMAKE = $(MAKE) --no-print-directory

# Stop with a FAIL line on a missing or empty input
# $(call r15_need,FILES)
r15_need = for file in $(1); do test -s $$file || { echo "$@: FAIL missing or empty input $$file"; exit 1; }; done

# 1.3's and 1.4's rules run in a sub-make whose lane folder is 1.5's final lane, whose final top is
# 1.5's and whose sign-off runs are 1.5's. Every built file is taken as it is.
R15_LANE_FILES = $(addprefix $(R15_LANE_FINAL_DIR)/,pli_lane.routed.odb pli_lane.routed.def pli_lane.routed.v \
  pli_lane.routed.spef pli_lane.gds islands.tcl views/pli_lane.lef views/pli_lane.abstract.lef views/pli_lane.views.sdc \
  $(foreach corner,$(LANE_CORNERS),views/pli_lane_$(corner).lib))
R15_TOP_FILES = $(addprefix $(R15_FINAL).,odb def v spef) $(R15_GDS)
R15_CHECK_MAKE = $(MAKE) --no-print-directory R12_LANE_DIR=$(R15_LANE_FINAL_DIR) R13_FINAL=$(R15_FINAL) \
  R13_TOP_RUN=$(R15_TOP_RUN) R13_LANE_RUN=$(R15_LANE_RUN) R13_CHECKS_DIR=$(R15_CHECKS_DIR) \
  R13_SPARES_DIR=$(R15_CHECKS_DIR)/spares R13_USED_SPARES=$(R15_CHECKS_DIR)/used_spares.txt R13_GDS=$(R15_GDS) \
  R13_HANDOFF_DIR=$(R15_DIR)/handoff R14_TOP_RUN=$(R15_TOP_RUN) R14_LANE_RUN=$(R15_LANE_RUN) \
  R14_CHECKS_DIR=$(R15_CHECKS_DIR) R14_FINAL_DIR=$(R15_LANE_FINAL_DIR) R14_TOP_GDS=$(R15_GDS) R14_TOP_DIR=$(R15_DIR) \
  $(addprefix -o ,$(R15_LANE_FILES) $(R15_TOP_FILES))

.PHONY: signoff-lane-r15 signoff-top-r15 r15-flat-timing r15-flat-timing-bad r15-flat-held-gates r15-check-ir-sum r15-check-top-drop \
        r15-check-memory-paths r15-check-vt-lane r15-check-vt-top r15-check-floorplan-lane r15-check-floorplan-lane-bad r15-spread-lane r15-spread-top r15-power-lane \
        r15-scan-shift-lane r15-scan-shift-top r15-figures r15-frozen-list r15-frozen-list-bad r15-handoff \
        r15-handoff-ports-bad r15-lane-sources r15-lane-sources-bad r15-budget-table r15-check-top-drop-bad r15-figures-bad \
        r15-four-state r15-four-state-rtl r15-four-state-gates r15-checks

# Sign-off of both levels, with the release bars while signoff/pending holds no row
signoff-lane-r15:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_release_step,pli_lane_r15)

signoff-top-r15:
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_release_step,rila_pli_r15)

# Flat timing across both levels, in every mode at SS and FF, and its bad cases
r15-flat-timing:
	$(R15_CHECK_MAKE) r14-flat-timing

r15-flat-timing-bad:
	$(R15_CHECK_MAKE) r14-flat-timing-bad

# 1.4's bad case of a shift session with the gates' test enable held, on 1.5's runs; it is not a
# step of make signoff, as for 1.4, since it ran through on 1.4 (see 1.4's record)
r15-flat-held-gates:
	$(R15_CHECK_MAKE) r14-flat-held-gates

# Static drop, summed and the top's own
r15-check-ir-sum:
	$(R15_CHECK_MAKE) r14-check-ir-sum

r15-check-top-drop:
	$(R15_CHECK_MAKE) r14-check-top-drop

# Memory paths, Vt share, floorplan, spares and scan of the lane, and scan of the top
r15-check-memory-paths:
	$(R15_CHECK_MAKE) r14-check-memory-paths

r15-check-vt-lane:
	$(R15_CHECK_MAKE) r14-check-vt-lane

r15-check-vt-top:
	$(R15_CHECK_MAKE) r14-check-vt-top

# The 13 port-event pins stand on the top edge beyond 1.0's groups (flow/pli_lane_r15/pins_added.def)
R15_PIN_GROUP := top:fabric_events:fabric_*

r15-check-floorplan-lane:
	$(R15_CHECK_MAKE) r14-check-floorplan-lane LANE_EXTRA_PIN_GROUPS='$(R15_PIN_GROUP)'

# The event pins' group named on the bottom edge must fail
r15-check-floorplan-lane-bad: CHECKS_DIR := $(R15_CHECKS_DIR)
r15-check-floorplan-lane-bad:
	$(call r15_need,$(R15_LANE_FINAL_DIR)/pli_lane.routed.def)
	$(call expect_failure,$@,$(PYTHON) scripts/check_floorplan.py --def $(R15_LANE_FINAL_DIR)/pli_lane.routed.def \
	  --setup flow/pli_lane/setup.tcl --spares 'spare_*' --pin-group 'bottom:fabric_events:fabric_*',\
	  '(pin groups)')

r15-spread-lane:
	$(R15_CHECK_MAKE) r14-spread-lane

# Lane 1.5's power at the workload and idle, broken down by part as 1.4's
# The idle figures come from the idle runs of make signoff (signoff/pli_lane_r15_idle.toml).
r15-power-lane:
	mkdir -p $(R15_CHECKS_DIR)
	$(call r14_power_table,$(R15_LANE_RUN),lane 1.5 at the workload,$(R15_CHECKS_DIR)/power_r15_workload.rst)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r15_idle,lane 1.5 idle,$(R15_CHECKS_DIR)/power_r15_idle.rst)

# Spread of the top's islands with the ECO's cells, measured from whole islands only, as at 1.3
r15-spread-top:
	$(R15_CHECK_MAKE) r13-used-spares r13-spread-top

r15-scan-shift-lane:
	$(R15_CHECK_MAKE) r14-scan-shift-lane

r15-scan-shift-top:
	$(R15_CHECK_MAKE) r14-scan-shift-top

# Throughput and BIST cycles of 1.5's bench, as 1.3's
r15-figures:
	$(PYTHON) scripts/figures_equal.py --report $(R15_TOP_RUN)/report.json --record runs/signoff.csv --name rila_pli_r13 \
	  --figures $(R14_FIGURES)

# The swept, renamed and new clock-sink cells in the sign-off configuration must be the ones that the ECO left
r15-frozen-list:
	$(PYTHON) $(R15_HOME)/frozen_except.py --removed $(R15_DIR)/reports/r15.removed.txt --renamed $(R15_DIR)/reports/r15.renamed.txt \
	  --clock $(R15_DIR)/reports/r15.clock.txt --toml signoff/rila_pli_r15.toml

# A removed list with one cell more than the configuration lists must fail
# The lists are the ECO's own, the removed one with one name added, kept under tests/cases so that no layout is needed.
r15-frozen-list-bad: CHECKS_DIR := $(R15_CHECKS_DIR)
r15-frozen-list-bad:
	$(call expect_failure,$@,$(PYTHON) $(R15_HOME)/frozen_except.py --removed tests/cases/r15/removed_extra.txt \
	  --renamed tests/cases/r15/renamed.txt --clock tests/cases/r15/clock.txt --toml signoff/rila_pli_r15.toml,'1 not listed')

# Hand-off views of release 1.5, with the used spares' map, as 1.4's
.PHONY: handoff
handoff: r15-handoff

r15-handoff:
	$(R15_CHECK_MAKE) handoff-1.4

# The fast model against the slow paths must fail, and views with scan_en held must miss the top's
# own timing. The count of arcs that the fast model still meets within 3 ps is held exactly: on
# 5b1cf06's top one arc, fill_data[0]'s setup, lay 2.1 ps from the slow path, since its data and
# clock paths scale alike between the corners; on the mended top none does, as on 1.4's.
r15-handoff-ports-bad:
	$(R15_CHECK_MAKE) r14-handoff-ports-bad HANDOFF_BAD_WITHIN=0

# The lane's supply feeds against 1.5's landings, and the abstract with whole straps
r15-lane-sources:
	$(call r15_need,$(R15_FINAL).def $(R15_LANE_FINAL_DIR)/views/pli_lane.lef)
	$(PYTHON) scripts/lane_sources.py check --top-def $(R15_FINAL).def --lane-lef $(R15_LANE_FINAL_DIR)/views/pli_lane.lef \
	  --toml signoff/pli_lane_r15.toml

r15-lane-sources-bad:
	$(call r15_need,$(R15_FINAL).def $(R15_LANE_FINAL_DIR)/views/pli_lane.abstract.lef)
	mkdir -p $(R15_CHECKS_DIR)
	if $(PYTHON) scripts/lane_sources.py check --top-def $(R15_FINAL).def --lane-lef $(R15_LANE_FINAL_DIR)/views/pli_lane.abstract.lef \
	    --toml signoff/pli_lane_r15.toml > $(R15_CHECKS_DIR)/lane_sources_bad.log 2>&1; then \
	  cat $(R15_CHECKS_DIR)/lane_sources_bad.log; echo "$@: the whole straps passed"; exit 1; fi
	grep 'FAIL pin VDD of .* has 11 shapes for 213 landings' $(R15_CHECKS_DIR)/lane_sources_bad.log

# Partition budgets from lane 1.5's sign-off run and the flat sessions, with the port events' group
r15-budget-table:
	$(R15_CHECK_MAKE) r14-budget-table LANE_EXTRA_SDC=$(R15_LANE_SDC)

# The top's drop with each lane at 1.2's recorded power must fail
r15-check-top-drop-bad:
	$(R15_CHECK_MAKE) r14-check-top-drop-bad

# A report whose figures differ from the record must fail
r15-figures-bad:
	$(R15_CHECK_MAKE) r14-figures-bad

# Four-state reset check on 1.5's sources, with the lane's final netlist at gate level
R15_FOUR_STATE_DIR := $(R15_CHECKS_DIR)/four_state
R15_RTL_FILES = $(R15_RTL) $(sort $(wildcard models/*.v))
R15_FOUR_STATE_BENCH = $(addprefix $(R15_SRC)/,$(BENCH_FILES))
R15_LANE_MODULES = $(R15_SRC)/rtl/pli_lane.sv $(filter $(R15_SRC)/rtl/pli_lane_% $(R15_SRC)/rtl/pli_sram_%,$(R15_RTL))
R15_FOUR_STATE_ARGS = $(shell awk '$$1 == "$(FOUR_STATE_RUN)" {$$1 = ""; print}' $(R15_SRC)/tb/runs.txt) +period_ns=$(PERIOD_NS)

r15-four-state: r15-four-state-rtl r15-four-state-gates

r15-four-state-rtl r15-four-state-gates: r15-four-state-%: $(R15_STAMP)
	$(call r15_need,$(R15_SRC)/tb/runs.txt $(R15_RTL_FILES) $(R15_FOUR_STATE_BENCH))
	$(MAKE) --no-print-directory FOUR_STATE_DIR=$(R15_FOUR_STATE_DIR) "RTL_FILES=$(R15_RTL_FILES)" \
	  "BENCH_FILES=$(R15_FOUR_STATE_BENCH)" "LANE_MODULES=$(R15_LANE_MODULES)" "FOUR_STATE_ARGS=$(R15_FOUR_STATE_ARGS)" \
	  FOUR_STATE_LANE_NETLIST=$(R15_LANE_FINAL_DIR)/pli_lane.routed.v four-state-$*

# Steps of make signoff for 1.5, after its layout and both sign-off runs
R15_SIGNOFF_STEPS = \
  "r15-stray=$(R15_SUBMAKE) r15-stray" \
  "r15-stray-before=$(R15_SUBMAKE) r15-stray-before" \
  "r15-frozen-list=$(R15_SUBMAKE) r15-frozen-list" \
  "r15-frozen-list-bad=$(R15_SUBMAKE) r15-frozen-list-bad" \
  "r15-flat-timing=$(R15_SUBMAKE) r15-flat-timing" \
  "r15-flat-timing-bad=$(R15_SUBMAKE) r15-flat-timing-bad" \
  "r15-check-ir-sum=$(R15_SUBMAKE) r15-check-ir-sum" \
  "r15-check-top-drop=$(R15_SUBMAKE) r15-check-top-drop" \
  "r15-check-top-drop-bad=$(R15_SUBMAKE) r15-check-top-drop-bad" \
  "r15-lane-sources=$(R15_SUBMAKE) r15-lane-sources" \
  "r15-lane-sources-bad=$(R15_SUBMAKE) r15-lane-sources-bad" \
  "r15-four-state=$(R15_SUBMAKE) -k r15-four-state" \
  "r15-check-floorplan-lane=$(R15_SUBMAKE) r15-check-floorplan-lane" \
  "r15-check-floorplan-lane-bad=$(R15_SUBMAKE) r15-check-floorplan-lane-bad" \
  "r15-check-memory-paths=$(R15_SUBMAKE) r15-check-memory-paths" \
  "r15-check-memory-paths-bad=$(R15_SUBMAKE) check-memory-paths-bad check-memory-paths-bad-bist check-memory-paths-bad-split" \
  "r15-check-vt-lane=$(R15_SUBMAKE) r15-check-vt-lane" \
  "r15-check-vt-top=$(R15_SUBMAKE) r15-check-vt-top" \
  "r15-spread-lane=$(R15_SUBMAKE) r15-spread-lane" \
  "r15-spread-top=$(R15_SUBMAKE) r15-spread-top" \
  "r15-power-lane=$(R15_SUBMAKE) r15-power-lane" \
  "r15-scan-shift-lane=$(R15_SUBMAKE) r15-scan-shift-lane" \
  "r15-scan-shift-top=$(R15_SUBMAKE) r15-scan-shift-top" \
  "r15-budget-table=$(R15_SUBMAKE) r15-budget-table" \
  "r15-figures=$(R15_SUBMAKE) r15-figures" \
  "r15-figures-bad=$(R15_SUBMAKE) r15-figures-bad" \
  "handoff=$(R15_SUBMAKE) handoff" \
  "r15-handoff-ports-bad=$(R15_SUBMAKE) r15-handoff-ports-bad"

r15-checks:
	scripts/ci_steps.sh $(R15_SIGNOFF_STEPS)

# Release 1.5 in the development tree: its layout, both sign-off runs and every own check
.PHONY: signoff-1.5
signoff-1.5:
	mkdir -p $(SIGNOFF_DIR)
	scripts/ci_steps.sh \
	  "r15-layout=$(R15_SUBMAKE) r15-layout LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane-r15=$(call signoff_release_step,pli_lane_r15)" \
	  "signoff-top-r15=$(call signoff_release_step,rila_pli_r15)" \
	  "signoff-lane-r15-idle=$(SIGNOFF) run signoff/pli_lane_r15_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pli_lane_r15_idle" \
	  "signoff-top-r15-idle=$(SIGNOFF) run signoff/rila_pli_r15_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rila_pli_r15_idle" \
	  $(R15_SIGNOFF_STEPS)

# Sign-off runs that need only the sources
# 1.5's RTL holds the patches of 1.1, 1.3 and 1.4, so its bench, coverage and mutants stand for theirs.
# Every other configuration is still held to the locked files.
R15_LOCK_CONFIGS := $(R14_LOCK_CONFIGS) pli_lane_r14 rila_pli_r14 pli_lane_r15_idle rila_pli_r15_idle

.PHONY: signoff-rtl-r15-lane signoff-rtl-r15-top signoff-lock-r15 early-lane-r15 early-top-r15 r15-eq-lane

signoff-rtl-r15-lane: $(R15_STAMP)
	$(SIGNOFF) run signoff/pli_lane_r15.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/pli_lane_r15

signoff-rtl-r15-top: $(R15_STAMP)
	$(SIGNOFF) run signoff/rila_pli_r15.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/rila_pli_r15

signoff-lock-r15:
	$(MAKE) --no-print-directory signoff-lock R14_LOCK_CONFIGS="$(R15_LOCK_CONFIGS)"

# Early constraint checks of 1.5: the lane on its placement, the top on 1.5's synthesis with the lane's views
early-lane-r15:
	$(call r15_need,$(R15_LANE_DIR)/pli_lane.placed.def)
	$(SIGNOFF) run signoff/pli_lane_r15.toml --early $(R15_LANE_DIR)/pli_lane.placed.def --out $(SIGNOFF_CI_DIR)/pli_lane_r15_early

early-top-r15: $(R15_SYNTH)
	$(call r15_need,$(R15_LANE_FINAL_DIR)/views/pli_lane.lef)
	$(SIGNOFF) run signoff/rila_pli_r15.toml --early $(R15_SYNTH) --out $(SIGNOFF_CI_DIR)/rila_pli_r15_early

# Equivalence of 1.5's placed lane, scan stitched, with its RTL
r15-eq-lane:
	$(call r15_need,$(R15_LANE_DIR)/pli_lane.placed.v)
	$(call equivalence,pli_lane,$(R15_RTL),$(R15_LANE_DIR)/pli_lane.placed.v,$(R15_LANE_DIR),$(R15_LANE_DIR)/equivalence_placed)

# Steps of the test command
R15_CI_STEPS = \
  "r15-stray=$(R15_SUBMAKE) r15-sources r15-stray" \
  "r15-stray-before=$(R15_SUBMAKE) r15-stray-before" \
  "r15-lane-layout=$(R15_SUBMAKE) r15-lane-layout LAYOUT_THREADS=8" \
  "r15-eq-lane=$(R15_SUBMAKE) r15-eq-lane" \
  "r15-check-memory-paths=$(R15_SUBMAKE) r15-check-memory-paths" \
  "early-lane-r15=$(R15_SUBMAKE) early-lane-r15" \
  "early-top-r15=$(R15_SUBMAKE) early-top-r15" \
  "r15-four-state-rtl=$(R15_SUBMAKE) r15-four-state-rtl" \
  "r15-frozen-list-bad=$(R15_SUBMAKE) r15-frozen-list-bad"
