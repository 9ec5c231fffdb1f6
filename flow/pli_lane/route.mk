# Lane clock tree and routing
# Included by the Makefile after tools/tools.mk, whose layout call runs each stage.

LANE_CTS := $(LANE_DIR)/pli_lane.cts.odb
LANE_ROUTED := $(LANE_DIR)/pli_lane.routed.odb
LANE_CLOCK_SCRIPT ?= flow/pli_lane/clock.tcl

.PHONY: cts-lane route-lane

# Clock tree and repair at both corners
cts-lane: $(LANE_CTS)

$(LANE_CTS): $(LANE_PLACED) $(LANE_SDC) $(LANE_FLOW) $(LANE_CLOCK_SCRIPT)
	$(call layout,$(LANE_CLOCK_SCRIPT),$(LANE_DIR)/clock.log,RESULTS=$(LANE_DIR))

# Global and detailed route, fill and extraction
route-lane: $(LANE_ROUTED)

$(LANE_ROUTED): $(LANE_CTS) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/route.tcl
	$(call layout,flow/pli_lane/route.tcl,$(LANE_DIR)/route.log,RESULTS=$(LANE_DIR))

# Lane GDS from the routed DEF
# The DEF is written before extraction. Neither macro has a layout in the kit, so both stay empty
# cells that sign-off takes as black boxes, as the flow's allowance for fake macros does.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_ROUTED_DEF := $(LANE_DIR)/pli_lane.routed.def
LANE_GDS := $(LANE_DIR)/pli_lane.gds

# Stop a recipe that names a kit file when the kit cannot be found
# The kit lists are expanded only in recipes, so that make -n and the targets that do not read the
# kit still run without FLOW_HOME. Keep them out of prerequisites and immediate assignments.
kit_origin = $(if $(filter file,$(origin PLATFORM_DIR)),FLOW_HOME,PLATFORM_DIR)
kit_unset = $(error FLOW_HOME is not set, so the ASAP7 kit in FLOW_HOME/platforms/asap7 cannot be found)
kit_missing = $(error the ASAP7 kit folder $(PLATFORM_DIR) (from $(kit_origin)) does not exist)
kit_folder = $(if $(filter FLOW_HOME,$(kit_origin)),$(if $(FLOW_HOME),,$(kit_unset)))$(if $(wildcard $(PLATFORM_DIR)/.),,$(kit_missing))$(PLATFORM_DIR)
LANE_GDS_LEFS = $(kit_folder)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LANE_GDS_CELLS = $(kit_folder)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LANE_GDS_MACROS = $(wildcard $(kit_folder)/gds/fakeram_256x64.gds $(PLATFORM_DIR)/gds/fakeregfile_128x64.gds)
GDS_ALLOW_EMPTY ?= fake.*

.PHONY: gds-lane

gds-lane: $(LANE_GDS)

# The stage that writes the database writes this file too. The recipe makes make read its
# date again, so that what depends on it is rebuilt in the same run.
$(LANE_ROUTED_DEF): $(LANE_ROUTED)
	test -f $@

$(LANE_GDS): $(LANE_ROUTED_DEF) flow/gds.py
	$(PYTHON) flow/gds.py --def $(LANE_ROUTED_DEF) --top pli_lane \
	  --tech $(kit_folder)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LANE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(LANE_DIR)/gds.log
