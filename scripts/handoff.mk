# Engine hand-off views
# Included by the Makefile after rila_pli.mk and route.mk, whose layouts these views come from.

HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func mbist shift capture
HANDOFF_TOP := $(TOP_DIR)/rila_pli.final
HANDOFF_LANE := $(LANE_DIR)/pli_lane.routed
HANDOFF_TOP_GDS ?= $(TOP_GDS)
HANDOFF_LANE_GDS ?= $(LANE_GDS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS_DIR)
HANDOFF_VARIABLES := RESULTS=$(TOP_DIR) LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_LOGS)

# Constraints of the mode files and of the timing models
HANDOFF_SDC ?= $(TOP_SDC)
HANDOFF_MODEL_SDC ?= $(HANDOFF_LOGS)/rila_pli.views.sdc

# Inputs whose setup and hold arcs the comparison must find, and the arcs that the bad case compares
HANDOFF_REQUIRED ?=
HANDOFF_PORT_ARCS ?= 40
# How many of those arcs the wrong corner may still meet within 3 ps
HANDOFF_BAD_WITHIN ?= 0

HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rila_pli.$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,rila_pli.gds rila_pli.lef rila_pli.v pli_lane.v pli_lane.lef pli_lane.gds) \
  $(foreach level,rila_pli pli_lane,$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/$(level)_$(corner).lib $(HANDOFF_DIR)/$(level)_$(corner).spef)) \
  $(HANDOFF_SDCS)
HANDOFF_COMPARISONS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/ports_$(corner).txt)

# Rules of the abstract
# Signal pins stand where the top's pin settings put them, and the supplies are fed on M9 alone.
# M8 is obstructed with the signal layers because the engine's landing straps run on it.
HANDOFF_LEF_RULES := --edge north=M5,M7 --edge south=M5,M7 --edge west=M4,M6 --supply-layer M9 --obstructions M1-M8

# The comparison reads the output load and the cell derates of the constraints
HANDOFF_PORT_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) \[all_outputs\].*/\1/p' $(TOP_SDC))
HANDOFF_DERATES := $(foreach side,early late,\
  --$(side)-derate '$(shell sed -n 's/^set_timing_derate -$(side) \([0-9.]*\) -cell_delay$$/\1/p' $(TOP_SDC))')

.PHONY: handoff-1.0 handoff-lef-bad handoff-ports-bad

# Every view, then the files and whether the corners' parasitics differ
handoff-1.0: $(HANDOFF_VIEWS) $(HANDOFF_COMPARISONS)
	for file in $(HANDOFF_VIEWS); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))
	for level in rila_pli pli_lane; do \
	  if cmp -s $(HANDOFF_DIR)/$${level}_slow.spef $(HANDOFF_DIR)/$${level}_typical.spef \
	      && cmp -s $(HANDOFF_DIR)/$${level}_slow.spef $(HANDOFF_DIR)/$${level}_fast.spef; then \
	    echo "handoff: $$level parasitics are the same at every corner"; \
	  else echo "handoff: $$level parasitics differ by corner"; fi; \
	done
	grep -H '^handoff_ports: PASS' $(HANDOFF_COMPARISONS:.txt=.log)
	echo "handoff: views in $(HANDOFF_DIR)"

# The ECO and the lane's route write these beside their databases. The recipes make make read
# their dates again.
$(HANDOFF_TOP).spef $(HANDOFF_TOP).v: $(HANDOFF_TOP).odb
	test -s $@

$(HANDOFF_LANE).spef $(HANDOFF_LANE).v: $(HANDOFF_LANE).odb
	test -s $@

# Constraints of the timing models, without the driving cells
$(HANDOFF_LOGS)/rila_pli.views.sdc: $(TOP_SDC)
	mkdir -p $(HANDOFF_LOGS)
	echo "# Generated from $(TOP_SDC) without its set_driving_cell lines" > $@
	grep -v '^ *set_driving_cell' $(TOP_SDC) >> $@
	test -s $@

# Timing model of the top at one corner, and its own timing of a few ports
$(HANDOFF_DIR)/rila_pli_%.lib: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef $(HANDOFF_MODEL_SDC) \
    $(HANDOFF_LANE_VIEWS)/pli_lane_%.lib $(TOP_FLOW) flow/rila_pli/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call layout,flow/rila_pli/handoff.tcl,$(HANDOFF_LOGS)/handoff_$*.log,$(HANDOFF_VARIABLES) \
	  SDC_FILE=$(HANDOFF_MODEL_SDC) HANDOFF_VIEW=$*)
	test -s $@

$(HANDOFF_LOGS)/ports_%.rpt: $(HANDOFF_DIR)/rila_pli_%.lib
	test -s $@

# Model arcs against the top's own paths
$(HANDOFF_LOGS)/ports_%.txt: $(HANDOFF_LOGS)/ports_%.rpt $(HANDOFF_DIR)/rila_pli_%.lib scripts/handoff_ports.py
	$(PYTHON) scripts/handoff_ports.py --lib $(HANDOFF_DIR)/rila_pli_$*.lib --report $< \
	  --load '$(HANDOFF_PORT_LOAD)' $(HANDOFF_DERATES) $(HANDOFF_REQUIRED:%=--require %) --out $@.partial \
	  > $(HANDOFF_LOGS)/ports_$*.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/ports_$*.log; exit 1; }
	grep '^handoff_ports: ' $(HANDOFF_LOGS)/ports_$*.log
	mv $@.partial $@
	test -s $@

# Raw abstract and every mode's constraints, from one session
$(HANDOFF_LOGS)/rila_pli.abstract.lef $(HANDOFF_SDCS) &: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef $(HANDOFF_SDC) \
    $(HANDOFF_LANE_VIEWS)/pli_lane_slow.lib $(TOP_FLOW) flow/rila_pli/handoff.tcl
	mkdir -p $(HANDOFF_LOGS)
	$(call layout,flow/rila_pli/handoff.tcl,$(HANDOFF_LOGS)/handoff_abstract.log,$(HANDOFF_VARIABLES) \
	  SDC_FILE=$(HANDOFF_SDC) HANDOFF_VIEW=abstract)
	for file in $(HANDOFF_LOGS)/rila_pli.abstract.lef $(HANDOFF_SDCS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# Abstract with the pins, supplies and obstructions that the engine hands off
$(HANDOFF_DIR)/rila_pli.lef: $(HANDOFF_LOGS)/rila_pli.abstract.lef $(HANDOFF_TOP).v scripts/handoff_lef.py
	$(PYTHON) scripts/handoff_lef.py make --lef $< --out $@ --netlist $(HANDOFF_TOP).v $(HANDOFF_LEF_RULES)
	test -s $@

# Netlists of both levels, with their scan flops
$(HANDOFF_DIR)/rila_pli.v: $(HANDOFF_TOP).v
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	grep -q '^module rila_pli ' $@ && grep -q ' SDFHx[1-3]_ASAP7_75t_' $@ \
	  || { echo "handoff: $@ lacks module rila_pli or its scan flops"; exit 1; }

$(HANDOFF_DIR)/pli_lane.v: $(HANDOFF_LANE).v
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	grep -q '^module pli_lane ' $@ && grep -q ' SDFHx[1-3]_ASAP7_75t_' $@ \
	  || { echo "handoff: $@ lacks module pli_lane or its scan flops"; exit 1; }

# Parasitics of each level at each corner
# ASAP7 has one set of extraction rules, so each level's file serves every corner.
$(HANDOFF_DIR)/rila_pli_%.spef: $(HANDOFF_TOP).spef
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

$(HANDOFF_DIR)/pli_lane_%.spef: $(HANDOFF_LANE).spef
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

# Layouts, and the lane's own views
$(HANDOFF_DIR)/rila_pli.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

$(HANDOFF_DIR)/pli_lane.gds: $(HANDOFF_LANE_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

$(HANDOFF_DIR)/pli_lane.lef: $(HANDOFF_LANE_VIEWS)/pli_lane.lef
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

$(HANDOFF_DIR)/pli_lane_%.lib: $(HANDOFF_LANE_VIEWS)/pli_lane_%.lib
	mkdir -p $(HANDOFF_DIR)
	cp -f $< $@
	test -s $@

# Bad cases of the abstract's check
# Each planted fault must be named on a FAIL line, and the trimming must not hide the faults
# that it leaves alone.
HANDOFF_CASE := tests/cases/handoff
HANDOFF_BAD_FAULTS := 'pin res_valid is on the east edge' 'pin ring_in\[0\] on the west edge is on M5' \
  'pin breq_valid on M5 touches no edge' 'supply pin VDD has shapes on M8' 'supply pin VSS has USE POWER' \
  'no obstruction on M3' 'obstruction on M9' 'port res_last of the netlist has no pin' \
  'pin spare_out is no port of the netlist' 'pin fill_ready is INPUT'

handoff-lef-bad:
	mkdir -p $(HANDOFF_LOGS)/bad
	$(PYTHON) scripts/handoff_lef.py check --lef $(HANDOFF_CASE)/bad.lef --netlist $(HANDOFF_CASE)/bad.v \
	  $(HANDOFF_LEF_RULES) > $(HANDOFF_LOGS)/bad/check.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/bad/check.log; \
	  test $$status -eq 1 || { echo "handoff-lef-bad: wanted a FAIL (exit 1), got exit $$status"; exit 1; }
	for fault in $(HANDOFF_BAD_FAULTS); do \
	  grep -q "^handoff_lef: FAIL $$fault" $(HANDOFF_LOGS)/bad/check.log \
	    || { echo "handoff-lef-bad: missed '$$fault'"; exit 1; }; \
	done
	rm -f $(HANDOFF_LOGS)/bad/rila_pli.lef
	$(PYTHON) scripts/handoff_lef.py make --lef $(HANDOFF_CASE)/bad.lef --out $(HANDOFF_LOGS)/bad/rila_pli.lef \
	  --netlist $(HANDOFF_CASE)/bad.v $(HANDOFF_LEF_RULES) > $(HANDOFF_LOGS)/bad/make.log 2>&1; status=$$?; \
	  grep FAIL $(HANDOFF_LOGS)/bad/make.log; \
	  test $$status -eq 1 || { echo "handoff-lef-bad: make on the bad case gave exit $$status, not 1"; exit 1; }
	test ! -e $(HANDOFF_LOGS)/bad/rila_pli.lef || { echo "handoff-lef-bad: make wrote a bad abstract"; exit 1; }
	grep -q '^handoff_lef: FAIL pin res_valid is on the east edge' $(HANDOFF_LOGS)/bad/make.log \
	  || { echo "handoff-lef-bad: make on the bad case missed the east pin"; exit 1; }
	$(PYTHON) scripts/handoff_lef.py check --lef $(HANDOFF_CASE)/unparsed.lef $(HANDOFF_LEF_RULES) \
	  > $(HANDOFF_LOGS)/bad/unparsed.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/bad/unparsed.log; \
	  test $$status -eq 1 && grep -q '^handoff_lef: FAIL unparsed line' $(HANDOFF_LOGS)/bad/unparsed.log \
	  || { echo "handoff-lef-bad: the unparsed shape did not fail the check"; exit 1; }
	echo "handoff-lef-bad: every planted fault found"

# Bad case of the comparison
# The fast model against the slow corner's paths must fail on the arcs that it compares.
handoff-ports-bad: $(HANDOFF_DIR)/rila_pli_fast.lib $(HANDOFF_LOGS)/ports_slow.rpt
	mkdir -p $(HANDOFF_LOGS)/bad
	$(PYTHON) scripts/handoff_ports.py --lib $(HANDOFF_DIR)/rila_pli_fast.lib --report $(HANDOFF_LOGS)/ports_slow.rpt \
	  --load '$(HANDOFF_PORT_LOAD)' $(HANDOFF_DERATES) $(HANDOFF_REQUIRED:%=--require %) > $(HANDOFF_LOGS)/bad/ports.log 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF_LOGS)/bad/ports.log; \
	  test $$status -eq 1 || { echo "handoff-ports-bad: wanted a FAIL (exit 1), got exit $$status"; exit 1; }
	grep -q '^handoff_ports: FAIL $(HANDOFF_BAD_WITHIN) of $(HANDOFF_PORT_ARCS) compared' $(HANDOFF_LOGS)/bad/ports.log \
	  || { echo "handoff-ports-bad: some arcs of the wrong corner passed"; exit 1; }
	echo "handoff-ports-bad: the fast model failed against the slow paths"

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
