# Release 1.5 top: the change as a functional ECO on 1.3's final top, with lane 1.5
# 1.3's final top stays as make builds it. The ECO reads its DEF with lane 1.5's abstract, which adds
# the port-event pins, builds the new cones and the pins' wiring, and routes the nets it touched.

R15_DIR ?= build/rila_pli_r15
R15_SYNTH := $(R15_DIR)/rila_pli.synth.v
R15_CONES := $(R15_DIR)/cones.tcl
R15_START := $(R13_FINAL).def
R15_START_SPEF := $(R13_FINAL).spef
R15_TOP_SDC := constraints/rila_pli_r12.sdc
R15_LANE_VIEWS := $(R15_LANE_FINAL_DIR)/views
R15_LANE_GDS := $(R15_LANE_FINAL_DIR)/pli_lane.gds
R15_GDS := $(R15_DIR)/rila_pli.gds

# The change adds the event registers by the fill port and wires them to the lanes' new pins. No
# register of the release changes its logic. A register that synthesis names for another kind of
# flop would keep its place and take the new name (cones.py).
R15_CHANGED :=
R15_BLOCK_PINS := fabric_*
R15_LAYOUT_VARIABLES = RESULTS=$(R15_DIR) SDC_FILE=$(R15_TOP_SDC) SYNTH_NETLIST=$(R15_SYNTH) LANE_VIEWS=$(R15_LANE_VIEWS) \
  ECO_START=$(R15_START) ECO_START_SPEF=$(R15_START_SPEF) ECO_CONES=$(R15_CONES)

.PHONY: r15-synth r15-cones r15-route r15-final r15-gds r15-picture r15-top-layout r15-layout

# Synthesis of 1.5's RTL, with the top's constraints as 1.3's
r15-synth: $(R15_SYNTH)

$(R15_SYNTH): $(R15_STAMP) $(TOP_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,rila_pli,$(R15_RTL),pli_lane,$(TOP_SDC),$(R15_DIR))

# Cones of the changed registers and of the lanes' new input pins
r15-cones: $(R15_CONES)

$(R15_CONES): $(R15_SYNTH) $(R13_SYNTH) $(R15_LANE_VIEWS)/pli_lane.lef $(R15_HOME)/cones.py scripts/netlist.py
	mkdir -p $(R15_DIR)/reports
	$(PYTHON) $(R15_HOME)/cones.py --new $(R15_SYNTH) --old $(R13_SYNTH) --changed $(foreach pattern,$(R15_CHANGED),'$(pattern)') \
	  --block-pins $(foreach pattern,$(R15_BLOCK_PINS),'$(pattern)') --lef $(R15_LANE_VIEWS)/pli_lane.lef --prefix r15_ --tcl $@ --report $(R15_DIR)/reports/cones.txt

# The change on 1.3's final top, placed and routed
r15-route: $(R15_DIR)/rila_pli.routed.odb

$(R15_DIR)/rila_pli.routed.odb: $(R15_CONES) $(R15_START) $(R15_START_SPEF) $(R15_TOP_SDC) $(TOP_FLOW) $(R15_HOME)/eco.tcl \
    $(R15_LANE_VIEWS)/pli_lane.lef $(R15_LANE_VIEWS)/pli_lane_slow.lib $(R15_LANE_VIEWS)/pli_lane_fast.lib
	$(call layout,$(R15_HOME)/eco.tcl,$(R15_DIR)/r15.log,$(R15_LAYOUT_VARIABLES))

# The release's timing ECO stage, run again on the changed top
# 1.3's spare flops have tied clocks, which sign-off's own check allows, so their clock pins may
# stand unclocked in the stage's constraint check, as the query data inputs stand unconstrained.
R15_OPEN_PINS := qcmd_data\[*\] spare_i*_sdfh_*/CLK
# The ECO's long event nets across the strip read up to 318 ps at SS in the stage's timer and
# up to 331 ps in sign-off's, over its 320 ps limit; the stage repairs every net over 290 ps,
# which no net of 1.3's top reaches (its worst, 1.1's register ring, reads 281 ps).
R15_SLEW_LIMIT := 290
r15-final: $(R15_DIR)/rila_pli.final.odb

$(R15_DIR)/rila_pli.final.odb: $(R15_DIR)/rila_pli.routed.odb $(TOP_FLOW) flow/rila_pli/eco.tcl
	$(call layout,flow/rila_pli/eco.tcl,$(R15_DIR)/eco.log,$(R15_LAYOUT_VARIABLES) ECO_OPEN_PINS='$(R15_OPEN_PINS)' ECO_SLEW_LIMIT=$(R15_SLEW_LIMIT))

$(R15_DIR)/rila_pli.final.def: $(R15_DIR)/rila_pli.final.odb
	test -f $@

# GDS with lane 1.5's stream
r15-gds: $(R15_GDS)

$(R15_GDS): $(R15_DIR)/rila_pli.final.def $(R15_LANE_VIEWS)/pli_lane.lef $(R15_LANE_GDS) flow/gds.py
	$(PYTHON) flow/gds.py --def $(R15_DIR)/rila_pli.final.def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(R15_LANE_VIEWS)/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(R15_LANE_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(R15_DIR)/gds.log 2>&1 \
	  || { tail -20 $(R15_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(R15_DIR)/gds.log

# Picture of the changed top
r15-picture: $(R15_DIR)/rila_pli.final.png

$(R15_DIR)/rila_pli.final.png: $(R15_DIR)/rila_pli.final.def flow/rila_pli/picture.tcl
	RESULTS=$(R15_DIR) LANE_VIEWS=$(R15_LANE_VIEWS) PICTURE_STAGE=rila_pli.final PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(R15_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(R15_DIR)/picture_final.log; exit 1; }
	test -s $@

r15-top-layout: $(R15_GDS)

# The whole 1.5 layout: sources, the lane through every stage, and the changed top with its picture
r15-layout:
	$(MAKE) --no-print-directory r15-lane-layout
	$(MAKE) --no-print-directory r15-top-layout r15-picture

# Wire boxes of the nets that the ECO laid, for scripts/drc_windows.py --marks
.PHONY: r15-drc-marks
r15-drc-marks: $(R15_DIR)/reports/r15_marks.txt

$(R15_DIR)/reports/r15_marks.txt: $(R15_DIR)/rila_pli.final.odb $(R15_HOME)/marks.tcl
	$(call layout,$(R15_HOME)/marks.tcl,$(R15_DIR)/marks.log,RESULTS=$(R15_DIR) LANE_VIEWS=$(R15_LANE_VIEWS))
