# Top-level layout
# Included by the Makefile after tools/tools.mk, whose layout call runs each stage.

TOP_DIR ?= build/rila_pli
TOP_SDC ?= constraints/rila_pli.sdc
TOP_SYNTH ?= $(TOP_DIR)/rila_pli.synth.v
LANE_VIEWS_DIR ?= build/pli_lane/views
FLOW_COMMON ?= flow/platform.tcl flow/common.tcl flow/scan.tcl
OPENROAD ?= openroad

TOP_FLOW := $(FLOW_COMMON) flow/rila_pli/setup.tcl
TOP_FLOORPLAN := $(TOP_DIR)/floorplan.odb
TOP_PLACED := $(TOP_DIR)/rila_pli.placed.odb
TOP_PLACED_DEF := $(TOP_DIR)/rila_pli.placed.def
TOP_PICTURE := $(TOP_DIR)/rila_pli.placed.png
TOP_LAYOUT_VARIABLES := RESULTS=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP_SYNTH) LANE_VIEWS=$(LANE_VIEWS_DIR)

.PHONY: floorplan-top place-top picture-top clock-top route-top eco-top gds-top picture-final check-floorplan-top check-floorplan-top-bad

# A stage that stops on a failed check has already written its database
.DELETE_ON_ERROR:

# Floorplan, supply grid and pins
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(TOP_SYNTH) $(TOP_SDC) $(LANE_VIEWS_DIR)/pli_lane.lef $(TOP_FLOW) \
    flow/rila_pli/floorplan.tcl flow/rila_pli/pdn.tcl flow/rila_pli/pins.tcl
	mkdir -p $(TOP_DIR)
	$(call layout,flow/rila_pli/floorplan.tcl,$(TOP_DIR)/floorplan.log,$(TOP_LAYOUT_VARIABLES))

# Placement with the lanes' slow view, and its picture
place-top: $(TOP_PLACED) $(TOP_PICTURE)

$(TOP_PLACED): $(TOP_FLOORPLAN) $(TOP_SDC) $(LANE_VIEWS_DIR)/pli_lane_slow.lib $(TOP_FLOW) flow/rila_pli/place.tcl
	$(call layout,flow/rila_pli/place.tcl,$(TOP_DIR)/place.log,$(TOP_LAYOUT_VARIABLES))
	cat $(TOP_DIR)/reports/placed.areas.rpt

picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_PLACED) flow/rila_pli/picture.tcl
	$(TOP_LAYOUT_VARIABLES) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture.log; exit 1; }
	test -s $@

# Floorplan targets of the placed top
check-floorplan-top: $(TOP_PLACED)
	$(TOP_LAYOUT_VARIABLES) TOP_LAYOUT=$(TOP_PLACED_DEF) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(TOP_DIR)/check.log 2>&1; \
	  status=$$?; grep '^check_top_floorplan:' $(TOP_DIR)/check.log; exit $$status

check-floorplan-top-bad:
	mkdir -p $(TOP_DIR)
	! RESULTS=$(TOP_DIR) LANE_LEF=tests/cases/check_top_floorplan_bad/pli_lane.lef \
	  TOP_LAYOUT=tests/cases/check_top_floorplan_bad/rila_pli.placed.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(TOP_DIR)/check_bad.log 2>&1
	grep '^check_top_floorplan:' $(TOP_DIR)/check_bad.log
	for fault in 'u_lane5 is R0' 'channel between u_lane1 and u_lane2' 'aspect' 'port qcmd_valid is on the east' \
	    'port scan_in\[0\] is on the north' 'pins on the east edge' 'has wire on M8' 'VDD has no straps on M9' \
	    'VSS has supply wires on M6' 'landings on its M5 straps' 'rows run over lanes' 'u_lane7/VSS is not on net VSS' \
	    'port spare_in has no stated edge' 'has 0 landings'; do \
	  grep -q "FAIL.*$$fault" $(TOP_DIR)/check_bad.log || { echo "check-floorplan-top-bad: missed '$$fault'"; exit 1; }; \
	done
	echo "check-floorplan-top-bad: every planted fault found"

# Clock tree and global route, after placement and outside the CI flow
clock-top: $(TOP_DIR)/rila_pli.cts.odb

$(TOP_DIR)/rila_pli.cts.odb: $(TOP_PLACED) $(TOP_SDC) $(LANE_VIEWS_DIR)/pli_lane_slow.lib $(LANE_VIEWS_DIR)/pli_lane_fast.lib \
    $(TOP_FLOW) flow/rila_pli/clock.tcl
	$(call layout,flow/rila_pli/clock.tcl,$(TOP_DIR)/clock.log,$(TOP_LAYOUT_VARIABLES))

# Detailed route, fill and extraction
route-top: $(TOP_DIR)/rila_pli.routed.odb

$(TOP_DIR)/rila_pli.grouted.odb: $(TOP_DIR)/rila_pli.cts.odb
	test -f $@

$(TOP_DIR)/rila_pli.routed.odb: $(TOP_DIR)/rila_pli.grouted.odb $(TOP_SDC) $(LANE_VIEWS_DIR)/pli_lane_slow.lib \
    $(LANE_VIEWS_DIR)/pli_lane_fast.lib $(TOP_FLOW) flow/rila_pli/route.tcl
	$(call layout,flow/rila_pli/route.tcl,$(TOP_DIR)/route.log,$(TOP_LAYOUT_VARIABLES))

# Timing ECO on the routed top
eco-top: $(TOP_DIR)/rila_pli.final.odb

$(TOP_DIR)/rila_pli.final.odb: $(TOP_DIR)/rila_pli.routed.odb $(TOP_FLOW) flow/rila_pli/eco.tcl
	$(call layout,flow/rila_pli/eco.tcl,$(TOP_DIR)/eco.log,$(TOP_LAYOUT_VARIABLES))

# Top GDS with the lane's own stream in each lane
TOP_GDS := $(TOP_DIR)/rila_pli.gds

gds-top: $(TOP_GDS)

# The stage that writes the database writes this file too. The recipe makes make read its
# date again, so that what depends on it is rebuilt in the same run.
$(TOP_DIR)/rila_pli.final.def: $(TOP_DIR)/rila_pli.final.odb
	test -f $@

$(TOP_GDS): $(TOP_DIR)/rila_pli.final.def $(LANE_VIEWS_DIR)/pli_lane.lef $(LANE_GDS) flow/gds.py
	$(PYTHON) flow/gds.py --def $(TOP_DIR)/rila_pli.final.def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(LANE_VIEWS_DIR)/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(LANE_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(TOP_DIR)/gds.log

# Pictures of the final top and the routed lane, with their signal layers
# The supply straps above the signal layers are left out, so the wires show.
picture-final: $(TOP_DIR)/rila_pli.final.png $(LANE_DIR)/pli_lane.routed.png

$(TOP_DIR)/rila_pli.final.png: $(TOP_DIR)/rila_pli.final.def flow/rila_pli/picture.tcl
	$(TOP_LAYOUT_VARIABLES) PICTURE_STAGE=rila_pli.final PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/picture_final.log; exit 1; }
	test -s $@

$(LANE_DIR)/pli_lane.routed.png: $(LANE_DIR)/pli_lane.routed.def flow/pli_lane/picture.tcl
	RESULTS=$(LANE_DIR) PICTURE_STAGE=pli_lane.routed PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/pli_lane/picture.tcl > $(LANE_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/picture_routed.log; exit 1; }
	test -s $@
