# Release 1.2: spare islands and the scan_en port buffer on the final databases of 1.0's lane and 1.1's top
# 1.0's and 1.1's sources, scripts and databases are left as they are. Each level's stage works on a
# copy of its start in its own build folder.

SPARES_HOME := eco/spares
R12_LANE_DIR ?= build/pli_lane_r12
R12_TOP_DIR ?= build/rila_pli_r12
R12_LANE_SDC ?= constraints/pli_lane_r12.sdc
R12_TOP_SDC ?= constraints/rila_pli_r12.sdc
R12_LANE_VIEWS_DIR := $(R12_LANE_DIR)/views
R12_LANE_VIEWS := $(R12_LANE_VIEWS_DIR)/pli_lane.lef $(foreach corner,$(LANE_CORNERS),$(R12_LANE_VIEWS_DIR)/pli_lane_$(corner).lib)
R12_LANE_ROUTED := $(R12_LANE_DIR)/pli_lane.routed.odb
R12_LANE_GDS := $(R12_LANE_DIR)/pli_lane.gds
R12_TOP_FINAL := $(R12_TOP_DIR)/rila_pli.final.odb
R12_TOP_GDS := $(R12_TOP_DIR)/rila_pli.gds
SPARES_SCRIPTS := $(SPARES_HOME)/spares.tcl $(SPARES_HOME)/islands.py scripts/netlist.py

# Stop with a FAIL line on a missing or empty input
# $(call r12_need,FILES)
r12_need = for file in $(1); do test -s $$file || { echo "$@: FAIL missing or empty input $$file"; exit 1; }; done

.PHONY: r12-lane r12-gds-lane r12-top r12-gds-top r12-picture r12-layout

# Island sites of each level, from its start's placement
$(R12_LANE_DIR)/islands.tcl: $(LANE_ROUTED_DEF) $(SPARES_HOME)/islands.py scripts/netlist.py
	mkdir -p $(R12_LANE_DIR)
	$(PYTHON) $(SPARES_HOME)/islands.py --def $(LANE_ROUTED_DEF) --tcl $@ > $(R12_LANE_DIR)/islands.log 2>&1 \
	  || { cat $(R12_LANE_DIR)/islands.log; exit 1; }
	cat $(R12_LANE_DIR)/islands.log

$(R12_TOP_DIR)/islands.tcl: $(ECO_DIR)/rila_pli.final.def $(LANE_VIEWS_DIR)/pli_lane.lef $(SPARES_HOME)/islands.py scripts/netlist.py
	mkdir -p $(R12_TOP_DIR)
	$(PYTHON) $(SPARES_HOME)/islands.py --def $(ECO_DIR)/rila_pli.final.def --lef $(LANE_VIEWS_DIR)/pli_lane.lef --tcl $@ \
	  > $(R12_TOP_DIR)/islands.log 2>&1 || { cat $(R12_TOP_DIR)/islands.log; exit 1; }
	cat $(R12_TOP_DIR)/islands.log

# The lane: spares on 1.0's routed lane, which has no timing ECO stage
r12-lane: $(R12_LANE_ROUTED)

$(R12_LANE_ROUTED): $(R12_LANE_DIR)/islands.tcl $(LANE_ROUTED) $(R12_LANE_SDC) $(LANE_SDC) $(LANE_FLOW) $(SPARES_SCRIPTS)
	$(call layout,$(SPARES_HOME)/spares.tcl,$(R12_LANE_DIR)/spares.log,SPARES_LEVEL=pli_lane RESULTS=$(R12_LANE_DIR) \
	  SDC_FILE=$(R12_LANE_SDC) SYNTH_NETLIST=$(LANE_SYNTH) SPARES_START=$(LANE_ROUTED) \
	  SPARES_START_SPEF=$(LANE_DIR)/pli_lane.routed.spef SPARES_OUTPUT=pli_lane.routed)

$(R12_LANE_DIR)/pli_lane.routed.def: $(R12_LANE_ROUTED)
	test -f $@

r12-gds-lane: $(R12_LANE_GDS)

$(R12_LANE_GDS): $(R12_LANE_DIR)/pli_lane.routed.def flow/gds.py
	$(PYTHON) flow/gds.py --def $(R12_LANE_DIR)/pli_lane.routed.def --top pli_lane \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(R12_LANE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(R12_LANE_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(R12_LANE_DIR)/gds.log

# The top: spares on 1.1's final top, timed with lane 1.2's views
r12-top: $(R12_TOP_FINAL)

$(R12_TOP_FINAL): $(R12_TOP_DIR)/islands.tcl $(ECO_DIR)/rila_pli.final.odb $(R12_TOP_SDC) $(TOP_SDC) $(TOP_FLOW) \
    $(SPARES_SCRIPTS) $(R12_LANE_VIEWS)
	$(call layout,$(SPARES_HOME)/spares.tcl,$(R12_TOP_DIR)/spares.log,SPARES_LEVEL=rila_pli RESULTS=$(R12_TOP_DIR) \
	  SDC_FILE=$(R12_TOP_SDC) SYNTH_NETLIST=$(ECO_SYNTH) LANE_VIEWS=$(R12_LANE_VIEWS_DIR) \
	  SPARES_START=$(ECO_DIR)/rila_pli.final.odb SPARES_START_SPEF=$(ECO_DIR)/rila_pli.final.spef SPARES_OUTPUT=rila_pli.final)

$(R12_TOP_DIR)/rila_pli.final.def: $(R12_TOP_FINAL)
	test -f $@

r12-gds-top: $(R12_TOP_GDS)

$(R12_TOP_GDS): $(R12_TOP_DIR)/rila_pli.final.def $(R12_LANE_VIEWS_DIR)/pli_lane.lef $(R12_LANE_GDS) flow/gds.py
	$(PYTHON) flow/gds.py --def $(R12_TOP_DIR)/rila_pli.final.def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(R12_LANE_VIEWS_DIR)/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(R12_LANE_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(R12_TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(R12_TOP_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(R12_TOP_DIR)/gds.log

# Picture of the changed top
r12-picture: $(R12_TOP_DIR)/rila_pli.final.png

$(R12_TOP_DIR)/rila_pli.final.png: $(R12_TOP_DIR)/rila_pli.final.def flow/rila_pli/picture.tcl
	RESULTS=$(R12_TOP_DIR) PICTURE_STAGE=rila_pli.final PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(R12_TOP_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(R12_TOP_DIR)/picture_final.log; exit 1; }
	test -s $@

r12-layout: r12-gds-lane r12-gds-top r12-picture

# Leakage of the spares at TT, beside each level's own
.PHONY: r12-leakage

r12-leakage:
	$(call r12_need,$(R12_LANE_ROUTED) $(R12_TOP_FINAL))
	SPARES_LEVEL=pli_lane RESULTS=$(R12_LANE_DIR) $(LAYOUT) -threads 1 -no_init -no_splash -exit $(SPARES_HOME)/leakage.tcl \
	  > $(R12_LANE_DIR)/leakage.log 2>&1 || { tail -5 $(R12_LANE_DIR)/leakage.log; exit 1; }
	SPARES_LEVEL=rila_pli RESULTS=$(R12_TOP_DIR) SPARES_DATABASE=$(R12_TOP_FINAL) LANE_VIEWS=$(R12_LANE_VIEWS_DIR) \
	  $(LAYOUT) -threads 1 -no_init -no_splash -exit $(SPARES_HOME)/leakage.tcl > $(R12_TOP_DIR)/leakage.log 2>&1 \
	  || { tail -5 $(R12_TOP_DIR)/leakage.log; exit 1; }
	grep -h '^leakage: ' $(R12_LANE_DIR)/leakage.log $(R12_TOP_DIR)/leakage.log

# Hand-off views of 1.3 and 1.2, with the spare maps of both levels
# make handoff builds 1.4's views, handoff-1.0 1.0's and eco-handoff 1.1's.
.PHONY: handoff-1.2 handoff-1.3

handoff-1.3: r13-handoff
	$(R12_SUBMAKE) r13-used-spares
	$(R12_SUBMAKE) r13-spare-map SPARES_MAP_OUT=$(R13_HANDOFF_DIR)

handoff-1.2: r12-handoff
	$(R12_SUBMAKE) spares-map SPARES_MAP_OUT=$(R12_HANDOFF_DIR)

-include $(SPARES_HOME)/timing.mk
-include $(SPARES_HOME)/checks_spares.mk
include $(SPARES_HOME)/checks.mk
