# Rila-PLI build

LANE_DIR ?= build/pli_lane
TOP_DIR ?= build/rila_pli

RTL := rtl/pli_pkg.sv $(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LANE_RTL ?= $(RTL)
TOP_RTL ?= $(RTL)

LANE_SDC := constraints/pli_lane.sdc
TOP_SDC := constraints/rila_pli.sdc

FLOW_COMMON := flow/platform.tcl flow/common.tcl flow/scan.tcl
LANE_FLOW := $(FLOW_COMMON) flow/pli_lane/setup.tcl

LANE_SYNTH := $(LANE_DIR)/pli_lane.synth.v
LANE_FLOORPLAN := $(LANE_DIR)/floorplan.odb
LANE_PLACED := $(LANE_DIR)/pli_lane.placed.odb
LANE_PLACED_DEF := $(LANE_DIR)/pli_lane.placed.def
LANE_PLACED_NETLIST := $(LANE_DIR)/pli_lane.placed.v
LANE_VIEWS_DIR := $(LANE_DIR)/views
LANE_CORNERS := slow typical fast
LANE_TEST_MODES := mbist shift capture
LANE_VIEWS := $(LANE_VIEWS_DIR)/pli_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS_DIR)/pli_lane_$(corner).lib)
TOP_SYNTH := $(TOP_DIR)/rila_pli.synth.v

PYTHON ?= python3

include tools/tools.mk
-include tb/tb.mk
include flow/pli_lane/route.mk
include flow/rila_pli/rila_pli.mk
include scripts/checks.mk
include scripts/final_checks.mk
include scripts/flat.mk
include scripts/handoff.mk
include scripts/docs.mk
include eco/queries_done/eco.mk
include eco/spares/spares.mk
include eco/unmapped_error/unmapped.mk
include eco/lane_power/lane_power.mk
include eco/stray_fill/stray_fill.mk
include scripts/release.mk

.PHONY: synth-lane synth-top floorplan-lane place-lane views-lane eq-lane \
        check-floorplan-lane check-floorplan-bad check-place-bad clean

# Synthesis
synth-lane: $(LANE_SYNTH)

$(LANE_SYNTH): $(LANE_RTL) $(LANE_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,pli_lane,$(LANE_RTL),none,$(LANE_SDC),$(LANE_DIR))

synth-top: $(TOP_SYNTH)

$(TOP_SYNTH): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,rila_pli,$(TOP_RTL),pli_lane,$(TOP_SDC),$(TOP_DIR))

# Lane layout through global placement
floorplan-lane: $(LANE_FLOORPLAN)

$(LANE_FLOORPLAN): $(LANE_SYNTH) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/floorplan.tcl
	mkdir -p $(LANE_DIR)
	$(call layout,flow/pli_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log,RESULTS=$(LANE_DIR))

place-lane: $(LANE_PLACED) $(foreach mode,$(LANE_TEST_MODES),$(LANE_DIR)/placed_$(mode).log)

$(LANE_PLACED): $(LANE_FLOORPLAN) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/place.tcl
	$(call layout,flow/pli_lane/place.tcl,$(LANE_DIR)/place.log,RESULTS=$(LANE_DIR))

# The other modes' constraints on the placed lane
$(LANE_DIR)/placed_%.log: $(LANE_PLACED) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/modes.tcl
	$(call layout,flow/pli_lane/modes.tcl,$@.partial,RESULTS=$(LANE_DIR) SIGNOFF_MODE=$*)
	mv $@.partial $@

# Lane views, one corner a session, from constraints without driving cells
views-lane: $(LANE_VIEWS)

$(LANE_VIEWS_DIR)/pli_lane.views.sdc: $(LANE_SDC)
	mkdir -p $(LANE_VIEWS_DIR)
	echo "# Generated from $(LANE_SDC) without its set_driving_cell lines" > $@
	grep -v '^ *set_driving_cell' $(LANE_SDC) >> $@

$(LANE_VIEWS_DIR)/pli_lane.abstract.lef: $(LANE_VIEWS_DIR)/pli_lane_slow.lib
	test -f $@

# The abstract's supply pins are the pads where the top's via stacks land, as tall as its M8
# landing straps, so that the top's static drop ends where the lane's begins. The points are the
# lane's sign-off sources, which lane_sources.py check holds to the top's layout.
LANE_PAD_HEIGHT := 0.544
$(LANE_VIEWS_DIR)/pli_lane.lef: $(LANE_VIEWS_DIR)/pli_lane.abstract.lef signoff/pli_lane.toml scripts/lane_sources.py
	$(PYTHON) scripts/lane_sources.py lef --abstract $< --lane-lef $@ --toml signoff/pli_lane.toml --pad-height $(LANE_PAD_HEIGHT)

# The views come from the routed lane, with its extracted wires and its clock tree.
$(LANE_VIEWS_DIR)/pli_lane_%.lib: $(LANE_DIR)/pli_lane.routed.odb $(LANE_VIEWS_DIR)/pli_lane.views.sdc $(LANE_FLOW) flow/pli_lane/views.tcl
	$(call layout,flow/pli_lane/views.tcl,$(LANE_VIEWS_DIR)/views_$*.log,RESULTS=$(LANE_DIR) VIEWS_DIR=$(LANE_VIEWS_DIR) VIEW_CORNER=$* SDC_FILE=$(LANE_VIEWS_DIR)/pli_lane.views.sdc)

# Equivalence of the placed lane with its RTL
eq-lane: $(LANE_PLACED)
	$(call equivalence,pli_lane,$(LANE_RTL),$(LANE_PLACED_NETLIST),$(LANE_DIR),$(LANE_DIR)/equivalence)

# Floorplan and scan targets of the placed lane
check-floorplan-lane: $(LANE_PLACED)
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --setup flow/pli_lane/setup.tcl

# The check must fail on the bad placement, not merely stop
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/check_floorplan_bad/pli_lane.placed.def \
	    --setup flow/pli_lane/setup.tcl; status=$$?; \
	  test $$status -eq 1 || { echo "check-floorplan-bad: wanted a FAIL (exit 1), got exit $$status"; exit 1; }

# Each check of place-lane must stop its bad case
PLACE_BAD_SDC := unmatched unconstrained
PLACE_BAD_SCRIPTS := macro_overlap open_supply
PLACE_BAD := $(LANE_DIR)/bad

check-place-bad: $(foreach case,$(PLACE_BAD_SDC) $(PLACE_BAD_SCRIPTS),$(PLACE_BAD)/$(case).failed)

$(PLACE_BAD_SDC:%=$(PLACE_BAD)/%.failed): $(PLACE_BAD)/%.failed: tests/cases/place_checks/%.sdc $(LANE_FLOORPLAN)
	rm -rf $(PLACE_BAD)/$* $@
	mkdir -p $(PLACE_BAD)/$*
	cp $(LANE_SYNTH) $(LANE_FLOORPLAN) $(PLACE_BAD)/$*/
	if SDC_FILE=$< $(MAKE) --no-print-directory $(PLACE_BAD)/$*/pli_lane.placed.odb LANE_DIR=$(PLACE_BAD)/$* \
	    -o $(PLACE_BAD)/$*/pli_lane.synth.v -o $(PLACE_BAD)/$*/floorplan.odb > $(PLACE_BAD)/$*.log 2>&1; then \
	  echo "check-place-bad: $* ran through, but must stop"; exit 1; fi
	grep -E '^(check|layout): ' $(PLACE_BAD)/$*.log | tail -3
	echo "$* stopped place-lane" > $@

$(PLACE_BAD_SCRIPTS:%=$(PLACE_BAD)/%.failed): $(PLACE_BAD)/%.failed: tests/cases/place_checks/%.tcl $(LANE_PLACED)
	rm -rf $(PLACE_BAD)/$* $@
	mkdir -p $(PLACE_BAD)/$*/reports
	cp $(LANE_PLACED) $(PLACE_BAD)/$*/
	$(call layout_fails,$<,$(PLACE_BAD)/$*.log,RESULTS=$(PLACE_BAD)/$*)
	echo "$* stopped its check" > $@

clean:
	rm -rf $(LANE_DIR) $(TOP_DIR)

# Sign-off runs that need only the sources, and the early constraint checks
SIGNOFF ?= signoff
SIGNOFF_CI_DIR ?= build/signoff_ci
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-rtl-top signoff-rtl-lane signoff-rtl-eco1 early-lane early-top ci

signoff-rtl-top:
	$(SIGNOFF) run signoff/rila_pli.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/rila_pli

signoff-rtl-lane:
	$(SIGNOFF) run signoff/pli_lane.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/pli_lane

# The changed engine of release 1.1 reads its RTL and bench from the patched copies
signoff-rtl-eco1: eco-sources
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/$(ECO_NAME)

early-lane: $(LANE_PLACED)
	$(SIGNOFF) run signoff/pli_lane.toml --early $(LANE_PLACED_DEF) --out $(SIGNOFF_CI_DIR)/pli_lane_early

early-top: $(TOP_SYNTH) $(LANE_VIEWS)
	$(SIGNOFF) run signoff/rila_pli.toml --early $(TOP_SYNTH) --out $(SIGNOFF_CI_DIR)/rila_pli_early

# Release 1.2's constraints, early: the lane on the placed lane, the top on 1.1's synthesis with
# the lane views that the test command builds, since 1.2's own need the whole layout
.PHONY: early-lane-r12 early-top-r12

early-lane-r12: $(LANE_PLACED)
	$(SIGNOFF) run signoff/pli_lane_r12.toml --early $(LANE_PLACED_DEF) --out $(SIGNOFF_CI_DIR)/pli_lane_r12_early

early-top-r12: $(ECO_SYNTH) $(LANE_VIEWS)
	$(SIGNOFF) run signoff/rila_pli_r12.toml --early $(ECO_SYNTH) -D lane=$(LANE_DIR) --out $(SIGNOFF_CI_DIR)/rila_pli_r12_early

# The test command: every step runs, and the last line counts them
ci:
	scripts/ci_steps.sh \
	  "model=$(MAKE) --no-print-directory model" \
	  "signoff-rtl=$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-rtl-r15-lane signoff-rtl-r15-top signoff-lock-r15" \
	  "place-lane=$(MAKE) --no-print-directory place-lane" \
	  "check-place-bad=$(MAKE) --no-print-directory check-place-bad" \
	  "check-floorplan-lane=$(MAKE) --no-print-directory check-floorplan-lane" \
	  "check-floorplan-bad=$(MAKE) --no-print-directory check-floorplan-bad" \
	  "check-floorplan-top-bad=$(MAKE) --no-print-directory check-floorplan-top-bad" \
	  "eq-lane=$(MAKE) --no-print-directory eq-lane" \
	  "views-lane=$(MAKE) --no-print-directory views-lane" \
	  "check-memory-paths-routed=$(MAKE) --no-print-directory check-memory-paths LANE_PLACED_NETLIST=$(LANE_DIR)/pli_lane.routed.v LANE_PLACED_DEF=$(LANE_DIR)/pli_lane.routed.def" \
	  "early-lane=$(MAKE) --no-print-directory early-lane" \
	  "check-vt-lane=$(MAKE) --no-print-directory check-vt-lane" \
	  "check-vt-top=$(MAKE) --no-print-directory check-vt-top" \
	  "check-vt-bad=$(MAKE) --no-print-directory check-vt-bad" \
	  "scan-shift-lane=$(MAKE) --no-print-directory scan-shift-lane" \
	  "scan-shift-bad=$(MAKE) --no-print-directory scan-shift-bad" \
	  "check-memory-paths=$(MAKE) --no-print-directory check-memory-paths" \
	  "check-memory-paths-bad=$(MAKE) --no-print-directory check-memory-paths-bad" \
	  "check-memory-paths-bad-bist=$(MAKE) --no-print-directory check-memory-paths-bad-bist" \
	  "check-memory-paths-bad-split=$(MAKE) --no-print-directory check-memory-paths-bad-split" \
	  "early-top=$(MAKE) --no-print-directory early-top" \
	  "four-state-bad=$(MAKE) --no-print-directory four-state-bad" \
	  "check-ir-sum-bad=$(MAKE) --no-print-directory check-ir-sum-bad" \
	  "flat-timing-bad=$(MAKE) --no-print-directory flat-timing-bad" \
	  "cell-breakdown-bad=$(MAKE) --no-print-directory cell-breakdown-bad" \
	  "handoff-lef-bad=$(MAKE) --no-print-directory handoff-lef-bad" \
	  "eco-frozen-list-bad=$(MAKE) --no-print-directory eco-frozen-list-bad" \
	  "eco-four-state-bad=$(MAKE) --no-print-directory eco-four-state-bad" \
	  "early-lane-r12=$(MAKE) --no-print-directory early-lane-r12" \
	  "early-top-r12=$(MAKE) --no-print-directory early-top-r12" \
	  "spares-checks-bad=$(MAKE) --no-print-directory spares-checks-bad" \
	  "release-digests-bad=$(MAKE) --no-print-directory release-digests-bad" \
	  "early-top-r13=$(MAKE) --no-print-directory early-top-r13" \
	  "r13-spares-checks-bad=$(MAKE) --no-print-directory r13-spares-checks-bad" \
	  "r13-four-state-bad=$(MAKE) --no-print-directory r13-four-state-bad" \
	  $(R14_CI_STEPS) \
	  $(R15_CI_STEPS)

# Every level from a clean checkout to GDS, both sign-off runs and the project's own checks
# A sign-off step passes only on SIGNOFF PASS. Every step runs, and the last line counts them.
SIGNOFF_DIR ?= build/signoff
LANE_FINAL_NETLIST := $(LANE_DIR)/pli_lane.routed.v
LANE_FINAL_DEF := $(LANE_DIR)/pli_lane.routed.def
TOP_FINAL_NETLIST := $(TOP_DIR)/rila_pli.final.v
TOP_FINAL_DEF := $(TOP_DIR)/rila_pli.final.def
FINAL_CHECK_VARIABLES := LANE_PLACED_NETLIST=$(LANE_FINAL_NETLIST) LANE_PLACED_DEF=$(LANE_FINAL_DEF) \
  TOP_PLACED_NETLIST=$(TOP_FINAL_NETLIST) TOP_PLACED_DEF=$(TOP_FINAL_DEF)
SIGNOFF_JOBS ?= 8
signoff_step = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
  tail -n 30 $(SIGNOFF_DIR)/$(1).log; tail -n 1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS'

# The abstract with whole straps must fail the check of the lane's feeds
.PHONY: lane-sources-bad
lane-sources-bad:
	if $(PYTHON) scripts/lane_sources.py check --top-def $(TOP_FINAL_DEF) --lane-lef $(LANE_VIEWS_DIR)/pli_lane.abstract.lef \
	    --toml signoff/pli_lane.toml > $(LANE_VIEWS_DIR)/lane_sources_bad.log 2>&1; then \
	  echo "lane-sources-bad: the whole straps passed"; exit 1; fi
	grep 'FAIL pin VDD of .* has 11 shapes for 213 landings' $(LANE_VIEWS_DIR)/lane_sources_bad.log

# The layout repeats exactly only at a fixed thread count, so the rebuild pins it.
SIGNOFF_THREADS ?= 8

# Release 1.5 from a clean checkout: 1.0 to 1.3 rebuilt and held to their releases' digests, then
# 1.5's lane through 1.4's flow, 1.5's top as the functional ECO on 1.3's final top, the sign-off
# runs of both and their idle power, and every own check of 1.5. While signoff/pending holds no
# row, both 1.5 runs are release runs, so the clean run gives the release verdict. 1.2's and 1.3's
# runs are not repeated, since their digests hold them to their releases. Each step runs, and the
# last line counts them.
# signoff-1.0 to signoff-1.4 sign off the earlier releases again: signoff-1.4 is the release run of
# 1.4, which builds 1.4's lane and runs its sign-off, idle power and own checks; signoff-1.5 runs
# 1.5's part alone on what the tree has built.
SIGNOFF_PENDING_ROWS := $(shell grep -v -e '^[[:space:]]*\#' -e '^[[:space:]]*$$' signoff/pending 2>/dev/null | wc -l)
SIGNOFF_RELEASE := $(if $(filter 0,$(SIGNOFF_PENDING_ROWS)),--release)
signoff_release_step = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) \
  > $(SIGNOFF_DIR)/$(1).log 2>&1; tail -n 30 $(SIGNOFF_DIR)/$(1).log; tail -n 1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS'

# The earlier releases' layouts, rebuilt and held to their digests
SIGNOFF_EARLIER_STEPS = \
  "lane-layout=$(R13_SUBMAKE) gds-lane views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "top-layout=$(R13_SUBMAKE) gds-top picture-final LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "eco-layout=$(R13_SUBMAKE) eco-gds eco-picture eco-report LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "r12-lane-layout=$(R13_SUBMAKE) r12-gds-lane r12-views-lane LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "r12-top-layout=$(R13_SUBMAKE) r12-gds-top r12-picture LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "r13-layout=$(R13_SUBMAKE) r13-synth r13-layout LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
  "release-digests=$(R13_SUBMAKE) release-digests" \
  "release-digests-bad=$(R13_SUBMAKE) release-digests-bad"

.PHONY: signoff signoff-1.4
signoff:
	mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $(SIGNOFF_PENDING_ROWS) pending rows, 1.5 runs $(if $(SIGNOFF_RELEASE),with,without) --release"
	scripts/ci_steps.sh $(SIGNOFF_EARLIER_STEPS) \
	  "r15-layout=$(R15_SUBMAKE) r15-layout LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane-r15=$(call signoff_release_step,pli_lane_r15)" \
	  "signoff-top-r15=$(call signoff_release_step,rila_pli_r15)" \
	  "signoff-lane-r15-idle=$(SIGNOFF) run signoff/pli_lane_r15_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pli_lane_r15_idle" \
	  "signoff-top-r15-idle=$(SIGNOFF) run signoff/rila_pli_r15_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rila_pli_r15_idle" \
	  $(R15_SIGNOFF_STEPS)

# Release 1.4's run, as it ran at its release commit
signoff-1.4:
	mkdir -p $(SIGNOFF_DIR)
	@echo "signoff-1.4: $(SIGNOFF_PENDING_ROWS) pending rows, 1.4 runs $(if $(SIGNOFF_RELEASE),with,without) --release"
	scripts/ci_steps.sh $(SIGNOFF_EARLIER_STEPS) \
	  "r14-layout=$(R13_SUBMAKE) r14-layout LAYOUT_THREADS=$(SIGNOFF_THREADS)" \
	  "signoff-lane-r14=$(call signoff_release_step,pli_lane_r14)" \
	  "signoff-top-r14=$(call signoff_release_step,rila_pli_r14)" \
	  "signoff-lane-r14-idle=$(SIGNOFF) run signoff/pli_lane_r14_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/pli_lane_r14_idle" \
	  "signoff-top-r14-idle=$(SIGNOFF) run signoff/rila_pli_r14_idle.toml --only power -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/rila_pli_r14_idle" \
	  $(R14_SIGNOFF_STEPS)
