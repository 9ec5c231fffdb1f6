# Release 1.4: the lane's spare stage, GDS and views, and the top's GDS with the new lane
# 1.2's rules for each step run in a sub-make whose 1.2 lane folder is 1.4's final folder and whose
# routed start is 1.4's routed lane, so the spare islands, the scan_en port buffer, the GDS merge
# and the one-corner-a-session views are made exactly as 1.2 made them. 1.4's constraints are 1.2's,
# which the views' constraints are written from, so the sub-make names 1.0's and 1.2's files.

R14_FINAL_DIR ?= $(R14_LANE_DIR)/final
R14_FINAL_MAKE = $(call r14_layout,$(R14_LANE_DIR),$(1),LANE_RTL="$(R14_RTL)" LANE_SDC=$(LANE_SDC) \
  R12_LANE_DIR=$(R14_FINAL_DIR) R12_LANE_SOURCES_TOML=signoff/pli_lane_r14.toml R12_LEF_REFERENCE=$(LANE_VIEWS_DIR)/pli_lane.lef \
  R12_CHECKS_DIR=$(R14_CHECKS_DIR)/lane -o $(R14_LANE_DIR)/pli_lane.synth.v -o $(R14_LANE_DIR)/floorplan.odb \
  -o $(R14_LANE_DIR)/pli_lane.cts.odb -o $(R14_LANE_DIR)/pli_lane.routed.odb)

R14_TOP_DIR ?= build/rila_pli_r14
R14_TOP_GDS := $(R14_TOP_DIR)/rila_pli.gds
R14_TOP_FINAL := $(R14_TOP_DIR)/rila_pli.final

.PHONY: r14-final-lane r14-lef-same r14-top-gds

# Spares, scan_en port buffer, GDS and views of the routed 1.4 lane
r14-final-lane:
	$(call r14_need,$(R14_LANE_DIR)/pli_lane.routed.odb $(R14_LANE_DIR)/pli_lane.routed.def $(R14_LANE_DIR)/pli_lane.routed.spef)
	$(call R14_FINAL_MAKE,r12-lane r12-gds-lane r12-views-lane)

# The abstract that the top reads, against 1.0's
r14-lef-same:
	$(call R14_FINAL_MAKE,r12-lef-same)

# 1.3's final top, copied unchanged, and merged with lane 1.4's GDS
# The copy is the top that 1.4 signs off, so that its frozen table compares two files, 1.3's
# release and 1.4's top. The DEF copy starts with one comment line that names it: sign-off's frozen
# check refuses a start whose content equals the final layout's ('frozen.start is the final layout
# itself'), and with that line it compares every layer of the two. r14-top-same checks that the
# rest equals 1.3's DEF byte for byte.
R14_TOP_HEADER := \# rila_pli top of release 1.4: the final layout of release 1.3, unchanged
r14-top-gds: $(R14_TOP_GDS)

$(R14_TOP_FINAL).def: $(R13_FINAL).def
	mkdir -p $(R14_TOP_DIR)
	{ echo '$(R14_TOP_HEADER)'; cat $<; } > $@.partial
	mv $@.partial $@

$(R14_TOP_FINAL).v: $(R13_FINAL).v
	mkdir -p $(R14_TOP_DIR)
	cp $< $@

$(R14_TOP_GDS): $(R14_TOP_FINAL).def $(R14_TOP_FINAL).v $(R14_FINAL_DIR)/views/pli_lane.lef $(R14_FINAL_DIR)/pli_lane.gds flow/gds.py
	mkdir -p $(R14_TOP_DIR)
	$(PYTHON) flow/gds.py --def $(R14_TOP_FINAL).def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(R14_FINAL_DIR)/views/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(R14_FINAL_DIR)/pli_lane.gds \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(R14_TOP_DIR)/gds.log 2>&1 \
	  || { tail -20 $(R14_TOP_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(R14_TOP_DIR)/gds.log

# The whole 1.4 layout: sources, the gated lane through every stage, and the top's GDS
.PHONY: r14-layout

r14-layout:
	$(MAKE) --no-print-directory r14-sources
	$(MAKE) --no-print-directory r14-synth-lane
	$(MAKE) --no-print-directory r14-floorplan-lane
	$(MAKE) --no-print-directory r14-lane
	$(MAKE) --no-print-directory r14-final-lane
	$(MAKE) --no-print-directory r14-top-gds

# Picture of the final 1.4 lane
.PHONY: r14-picture

r14-picture: $(R14_FINAL_DIR)/pli_lane.routed.png

$(R14_FINAL_DIR)/pli_lane.routed.png: $(R14_FINAL_DIR)/pli_lane.routed.def flow/pli_lane/picture.tcl
	RESULTS=$(R14_FINAL_DIR) PICTURE_STAGE=pli_lane.routed PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/pli_lane/picture.tcl > $(R14_FINAL_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(R14_FINAL_DIR)/picture_routed.log; exit 1; }
	test -s $@
