# Release 1.4 lane layout and its clock arrival check
# The lane flow runs in 1.4's folders through a sub-make, with 1.4's constraints and clock stage.
# The ungated rebuild takes the Makefile's lane RTL through the whole flow. The gated lane starts
# from the synthesis and floorplan that 1.4's source rules leave in its folder.

R14_LANE_SDC ?= constraints/pli_lane_r14.sdc
R14_CLOCK_SCRIPT := flow/pli_lane_r14/clock.tcl
R14_TIMING_SCRIPT := flow/pli_lane_r14/timing.tcl
R14_CORNERS := slow fast
R14_ARRIVAL_SCRIPTS := scripts/lane_arrival.tcl flow/pli_lane_r14/ports.tcl flow/common.tcl flow/platform.tcl
R14_CLOCK_HELPERS := flow/pli_lane_r14/ports.tcl flow/pli_lane_r14/tree.tcl

# The clock stage's own procedures, in the sub-make that runs it
ifeq ($(LANE_CLOCK_SCRIPT),$(R14_CLOCK_SCRIPT))
$(LANE_CTS): $(R14_CLOCK_HELPERS)
endif

# Stop with a FAIL line on a missing or empty input
# $(call r14_need,FILES)
r14_need = for file in $(1); do test -s $$file || { echo "$@: FAIL missing or empty input $$file"; exit 1; }; done

# The lane flow in one of 1.4's folders
# SDC_FILE goes through the environment, as the flow's stages read it there.
# $(call r14_layout,FOLDER,TARGETS,OPTIONS)
r14_layout = SDC_FILE=$(R14_LANE_SDC) ARRIVAL_REFERENCE="$(foreach corner,$(R14_CORNERS),$(1)/arrival/pli_lane_r12.$(corner).txt)" \
  $(MAKE) --no-print-directory $(2) LANE_DIR=$(1) LANE_SYNTH=$(1)/pli_lane.synth.v LANE_SDC=$(R14_LANE_SDC) \
  LANE_CLOCK_SCRIPT=$(R14_CLOCK_SCRIPT) $(3)

# Clock arrival at the port registers of one database, one corner a session
# $(call lane_arrival,DATABASE,SPEF,CORNER,FIGURES,SDC)
define lane_arrival
	mkdir -p $(dir $(4))
	ARRIVAL_DB=$(1) ARRIVAL_SPEF=$(2) ARRIVAL_CORNER=$(3) ARRIVAL_OUT=$(4) ARRIVAL_SDC=$(5) \
	  $(LAYOUT) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit scripts/lane_arrival.tcl > $(4:.txt=.log) 2>&1 \
	  || { grep -E '^lane_arrival: |Error' $(4:.txt=.log) | tail -10; echo "$@: FAIL the session on $(1) stopped"; exit 1; }
	grep -E '^lane_arrival: .*registers' $(4:.txt=.log)
endef

.PHONY: r14-arrival-reference r14-arrival-fresh r14u-lane r14-lane r14u-arrival r14-arrival r14u-timing r14-timing \
        lane-arrival-bad lane-arrival-bad-input lane-arrival-bad-root

# Reference figures of 1.2's routed lane, in each folder that compares with them
# They have no prerequisite in 1.2's build, so that a sub-make with another LANE_DIR never
# rebuilds 1.0's or 1.2's lane.
R14_REFERENCE := $(foreach dir,$(R14_UNGATED_DIR) $(R14_LANE_DIR),$(foreach corner,$(R14_CORNERS),$(dir)/arrival/pli_lane_r12.$(corner).txt))

$(R14_UNGATED_DIR)/arrival/pli_lane_r12.%.txt: flow/pli_lane_r14/arrival_r12.%.txt
	mkdir -p $(dir $@)
	cp $< $@

$(R14_LANE_DIR)/arrival/pli_lane_r12.%.txt: flow/pli_lane_r14/arrival_r12.%.txt
	mkdir -p $(dir $@)
	cp $< $@

# The committed figures against a fresh reading of 1.2's routed lane
# The figures are committed, so that a build without 1.2's lane can aim at them. A fresh reading
# of 1.2's lane must give the same figures.
r14-arrival-reference:
	$(call r14_need,$(R12_LANE_ROUTED) $(R12_LANE_DIR)/pli_lane.routed.spef)
	for corner in $(R14_CORNERS); do \
	  $(MAKE) --no-print-directory R14_ARRIVAL_FRESH=$(R14_CHECKS_DIR)/arrival_r12.$$corner.txt \
	    R14_ARRIVAL_CORNER=$$corner r14-arrival-fresh || exit 1; \
	  grep -v '^#' flow/pli_lane_r14/arrival_r12.$$corner.txt > $(R14_CHECKS_DIR)/arrival_r12.$$corner.committed; \
	  grep -v '^#' $(R14_CHECKS_DIR)/arrival_r12.$$corner.txt > $(R14_CHECKS_DIR)/arrival_r12.$$corner.fresh; \
	  diff $(R14_CHECKS_DIR)/arrival_r12.$$corner.committed $(R14_CHECKS_DIR)/arrival_r12.$$corner.fresh \
	    > $(R14_CHECKS_DIR)/arrival_r12.$$corner.diff \
	    || { head $(R14_CHECKS_DIR)/arrival_r12.$$corner.diff; echo "$@: FAIL the committed $$corner figures differ from 1.2's lane"; exit 1; }; \
	  echo "$@: PASS the committed $$corner figures are those of 1.2's routed lane"; \
	done

r14-arrival-fresh:
	$(call lane_arrival,$(R12_LANE_ROUTED),$(R12_LANE_DIR)/pli_lane.routed.spef,$(R14_ARRIVAL_CORNER),$(R14_ARRIVAL_FRESH),$(R14_LANE_SDC))

# The ungated rebuild, synthesis to route
r14u-lane: $(foreach corner,$(R14_CORNERS),$(R14_UNGATED_DIR)/arrival/pli_lane_r12.$(corner).txt)
	$(call r14_layout,$(R14_UNGATED_DIR),place-lane route-lane)

# The gated lane, placement to route, on the synthesis and floorplan already in its folder
# The sub-make takes both as given, so that it never remakes them by 1.0's rules. A floorplan newer
# than the placement takes the placement out, so that the lane is placed again.
r14-lane: $(foreach corner,$(R14_CORNERS),$(R14_LANE_DIR)/arrival/pli_lane_r12.$(corner).txt)
	$(call r14_need,$(R14_LANE_DIR)/pli_lane.synth.v $(R14_LANE_DIR)/floorplan.odb)
	if [ $(R14_LANE_DIR)/floorplan.odb -nt $(R14_LANE_DIR)/pli_lane.placed.odb ]; then rm -f $(R14_LANE_DIR)/pli_lane.placed.odb; fi
	$(call r14_layout,$(R14_LANE_DIR),place-lane route-lane,LANE_RTL="$(R14_RTL)" \
	  -o $(R14_LANE_DIR)/pli_lane.synth.v -o $(R14_LANE_DIR)/floorplan.odb)

# Clock arrival of a routed 1.4 lane against 1.2's
R14_LANE_FIGURES = $(foreach corner,$(R14_CORNERS),$(1)/arrival/pli_lane.$(corner).txt)

$(call R14_LANE_FIGURES,$(R14_UNGATED_DIR)): $(R14_UNGATED_DIR)/arrival/pli_lane.%.txt: \
    $(R14_UNGATED_DIR)/pli_lane.routed.odb $(R14_ARRIVAL_SCRIPTS) $(R14_LANE_SDC)
	$(call lane_arrival,$<,$(R14_UNGATED_DIR)/pli_lane.routed.spef,$*,$@,$(R14_LANE_SDC))

$(call R14_LANE_FIGURES,$(R14_LANE_DIR)): $(R14_LANE_DIR)/arrival/pli_lane.%.txt: \
    $(R14_LANE_DIR)/pli_lane.routed.odb $(R14_ARRIVAL_SCRIPTS) $(R14_LANE_SDC)
	$(call lane_arrival,$<,$(R14_LANE_DIR)/pli_lane.routed.spef,$*,$@,$(R14_LANE_SDC))

# $(call r14_compare,FOLDER)
r14_compare = $(PYTHON) scripts/lane_arrival.py --lane $(call R14_LANE_FIGURES,$(1)) \
  --reference $(foreach corner,$(R14_CORNERS),$(1)/arrival/pli_lane_r12.$(corner).txt)

r14u-arrival: $(call R14_LANE_FIGURES,$(R14_UNGATED_DIR)) $(foreach corner,$(R14_CORNERS),$(R14_UNGATED_DIR)/arrival/pli_lane_r12.$(corner).txt)
	$(call r14_compare,$(R14_UNGATED_DIR))

r14-arrival: $(call R14_LANE_FIGURES,$(R14_LANE_DIR)) $(foreach corner,$(R14_CORNERS),$(R14_LANE_DIR)/arrival/pli_lane_r12.$(corner).txt)
	$(call r14_compare,$(R14_LANE_DIR))

# Timing by mode at the tree and after routing, one corner a session
R14_TIMING = $(foreach stage,cts routed,$(foreach corner,$(R14_CORNERS),$(1)/timing/$(stage).$(corner).log))

# $(call r14_timing,FOLDER,STAGE.CORNER,LOG)
define r14_timing
	mkdir -p $(dir $(3)) $(1)/reports
	$(call layout,$(R14_TIMING_SCRIPT),$(3).partial,RESULTS=$(1) SDC_FILE=$(R14_LANE_SDC) \
	  TIMING_STAGE=$(basename $(2)) TIMING_CORNER=$(patsubst .%,%,$(suffix $(2))))
	mv $(3).partial $(3)
endef

$(call R14_TIMING,$(R14_UNGATED_DIR)): $(R14_UNGATED_DIR)/timing/%.log: \
    $(R14_UNGATED_DIR)/pli_lane.routed.odb $(R14_TIMING_SCRIPT) $(R14_LANE_SDC)
	$(call r14_timing,$(R14_UNGATED_DIR),$*,$@)

$(call R14_TIMING,$(R14_LANE_DIR)): $(R14_LANE_DIR)/timing/%.log: \
    $(R14_LANE_DIR)/pli_lane.routed.odb $(R14_TIMING_SCRIPT) $(R14_LANE_SDC)
	$(call r14_timing,$(R14_LANE_DIR),$*,$@)

r14u-timing: $(call R14_TIMING,$(R14_UNGATED_DIR))
	grep -h '^timing: ' $^

r14-timing: $(call R14_TIMING,$(R14_LANE_DIR))
	grep -h '^timing: ' $^

# Capture registers and BIST muxes of the routed gated lane
.PHONY: r14-memory-paths

r14-memory-paths: $(R14_LANE_DIR)/pli_lane.routed.odb
	$(PYTHON) scripts/memory_paths.py --netlist $(R14_LANE_DIR)/pli_lane.routed.v --def $(R14_LANE_DIR)/pli_lane.routed.def --macros 3

# The arrival check must fail on its bad cases
# A reference whose mean is 6 ps earlier at SS and whose spread is 1 ps narrower at FF must give
# those two faults and no other. A line it cannot read, a missing file and a file without port
# registers must each stop it. These cases need no build.
LANE_ARRIVAL_CASES := tests/cases/lane_arrival
lane_arrival_compare = $(PYTHON) scripts/lane_arrival.py --lane $(1) --reference $(LANE_ARRIVAL_CASES)/reference.slow.txt \
  $(LANE_ARRIVAL_CASES)/reference.fast.txt

lane-arrival-bad lane-arrival-bad-input lane-arrival-bad-root: CHECKS_DIR := $(R14_UNGATED_DIR)/checks

lane-arrival-bad:
	$(call expect_failure,$@,$(call lane_arrival_compare,$(LANE_ARRIVAL_CASES)/shifted.slow.txt $(LANE_ARRIVAL_CASES)/shifted.fast.txt),\
	  'slow: mean 6.00 ps later' 'fast: spread 4.00 ps. 1.00 ps wider')
	test $$(grep -c 'FAIL' $(CHECKS_DIR)/$@.log) -eq 2 || { echo "$@: other figures failed too"; exit 1; }

lane-arrival-bad-input:
	$(call expect_failure,$@-unparsed,$(call lane_arrival_compare,$(LANE_ARRIVAL_CASES)/unparsed.slow.txt $(LANE_ARRIVAL_CASES)/reference.fast.txt),\
	  'cannot run.*unparsed line')
	$(call expect_failure,$@-missing,$(call lane_arrival_compare,$(LANE_ARRIVAL_CASES)/missing.slow.txt $(LANE_ARRIVAL_CASES)/reference.fast.txt),\
	  'cannot run: missing file')
	$(call expect_failure,$@-empty,$(call lane_arrival_compare,$(LANE_ARRIVAL_CASES)/empty.slow.txt $(LANE_ARRIVAL_CASES)/reference.fast.txt),\
	  'cannot run.*no port registers')

# 1.2's routed lane with 8 ps at the clock root must fail against 1.2's own figures at both corners
R14_ROOT_CASE := $(R14_UNGATED_DIR)/checks/root_delay

lane-arrival-bad-root: $(foreach corner,$(R14_CORNERS),$(R14_UNGATED_DIR)/arrival/pli_lane_r12.$(corner).txt)
	$(call r14_need,$(R12_LANE_ROUTED) $(R12_LANE_DIR)/pli_lane.routed.spef)
	$(call lane_arrival,$(R12_LANE_ROUTED),$(R12_LANE_DIR)/pli_lane.routed.spef,slow,$(R14_ROOT_CASE).slow.txt,$(LANE_ARRIVAL_CASES)/root_delay.sdc)
	$(call lane_arrival,$(R12_LANE_ROUTED),$(R12_LANE_DIR)/pli_lane.routed.spef,fast,$(R14_ROOT_CASE).fast.txt,$(LANE_ARRIVAL_CASES)/root_delay.sdc)
	$(call expect_failure,$@,$(PYTHON) scripts/lane_arrival.py --lane $(foreach corner,$(R14_CORNERS),$(R14_ROOT_CASE).$(corner).txt) \
	  --reference $(foreach corner,$(R14_CORNERS),$(R14_UNGATED_DIR)/arrival/pli_lane_r12.$(corner).txt),\
	  'slow: mean 8.0[0-9] ps later' 'fast: mean 8.0[0-9] ps later')
