# Lane clock tree and routing
# Included by the Makefile after tools/tools.mk, whose layout call runs each stage.

LANE_CTS := $(LANE_DIR)/pli_lane.cts.odb
LANE_ROUTED := $(LANE_DIR)/pli_lane.routed.odb

.PHONY: cts-lane route-lane

# Clock tree and repair at both corners
cts-lane: $(LANE_CTS)

$(LANE_CTS): $(LANE_PLACED) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/clock.tcl
	$(call layout,flow/pli_lane/clock.tcl,$(LANE_DIR)/clock.log,RESULTS=$(LANE_DIR))

# Global and detailed route, fill and extraction
route-lane: $(LANE_ROUTED)

$(LANE_ROUTED): $(LANE_CTS) $(LANE_SDC) $(LANE_FLOW) flow/pli_lane/route.tcl
	$(call layout,flow/pli_lane/route.tcl,$(LANE_DIR)/route.log,RESULTS=$(LANE_DIR))
