# Synthesis of the patched RTL and the ECO on 1.0's final top

ECO_SYNTH := $(ECO_DIR)/rila_pli.synth.v
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_START := $(TOP_DIR)/rila_pli.final.odb
ECO_START_SPEF := $(TOP_DIR)/rila_pli.final.spef
# Registers whose logic the change rewrites: the read registers take the count, and the ring
# node answers address 0x07 as a core register
ECO_CHANGED := u_ring_regs.rdata_q* u_ring_node.addr_q* u_ring_node.write_q* u_ring_node.req_q* \
  u_ring_node.take_write_q* u_ring_node.data_valid_q* u_ring_node.reply_q* u_ring_node.reply_data_q* u_ring_node.out_q*
ECO_LAYOUT_VARIABLES := RESULTS=$(ECO_DIR) SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(ECO_SYNTH) LANE_VIEWS=$(LANE_VIEWS_DIR) \
  ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_CONES=$(ECO_CONES)
ECO_GDS := $(ECO_DIR)/rila_pli.gds

.PHONY: eco-synth eco-cones eco-route eco-final eco-gds eco-picture

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_STAMP) $(TOP_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,rila_pli,$(ECO_RTL),pli_lane,$(TOP_SDC),$(ECO_DIR))

# Cones of the new and changed registers
eco-cones: $(ECO_CONES)

$(ECO_CONES): $(ECO_SYNTH) $(TOP_SYNTH) $(LANE_VIEWS_DIR)/pli_lane.lef $(ECO_HOME)/cones.py scripts/netlist.py
	mkdir -p $(ECO_DIR)/reports
	$(PYTHON) $(ECO_HOME)/cones.py --new $(ECO_SYNTH) --old $(TOP_SYNTH) --changed $(foreach pattern,$(ECO_CHANGED),'$(pattern)') \
	  --lef $(LANE_VIEWS_DIR)/pli_lane.lef --prefix eco1_ --tcl $@ --report $(ECO_DIR)/reports/cones.txt

# The change on the released final top, placed, clocked, chained and routed
eco-route: $(ECO_DIR)/rila_pli.routed.odb

$(ECO_DIR)/rila_pli.routed.odb: $(ECO_CONES) $(ECO_START) $(ECO_START_SPEF) $(TOP_SDC) $(TOP_FLOW) $(ECO_HOME)/eco.tcl \
    $(LANE_VIEWS_DIR)/pli_lane_slow.lib $(LANE_VIEWS_DIR)/pli_lane_fast.lib
	$(call layout,$(ECO_HOME)/eco.tcl,$(ECO_DIR)/eco1.log,$(ECO_LAYOUT_VARIABLES))

# The release's timing ECO stage, run again on the changed top
eco-final: $(ECO_DIR)/rila_pli.final.odb

$(ECO_DIR)/rila_pli.final.odb: $(ECO_DIR)/rila_pli.routed.odb $(TOP_FLOW) flow/rila_pli/eco.tcl
	$(call layout,flow/rila_pli/eco.tcl,$(ECO_DIR)/eco.log,$(ECO_LAYOUT_VARIABLES))

$(ECO_DIR)/rila_pli.final.def: $(ECO_DIR)/rila_pli.final.odb
	test -f $@

# GDS with the lanes' own streams
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DIR)/rila_pli.final.def $(LANE_VIEWS_DIR)/pli_lane.lef $(LANE_GDS) flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_DIR)/rila_pli.final.def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(LANE_VIEWS_DIR)/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(LANE_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(ECO_DIR)/gds.log

# Picture of the changed top
eco-picture: $(ECO_DIR)/rila_pli.final.png

$(ECO_DIR)/rila_pli.final.png: $(ECO_DIR)/rila_pli.final.def flow/rila_pli/picture.tcl
	RESULTS=$(ECO_DIR) PICTURE_STAGE=rila_pli.final PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(ECO_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture_final.log; exit 1; }
	test -s $@

# Placement and wires of the change
.PHONY: eco-report eco-frozen-list eco-frozen-list-bad

eco-report: $(ECO_DIR)/rila_pli.final.odb $(ECO_HOME)/report.tcl
	RESULTS=$(ECO_DIR) $(LAYOUT) -threads 2 -no_init -no_splash -exit $(ECO_HOME)/report.tcl > $(ECO_DIR)/report.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/report.log; exit 1; }
	cat $(ECO_DIR)/reports/eco1.placement.txt

# The swept cells in the sign-off configuration must be the ones that the stage removed
eco-frozen-list: $(ECO_DIR)/rila_pli.final.odb
	$(PYTHON) $(ECO_HOME)/frozen_except.py --removed $(ECO_DIR)/reports/eco1.removed.txt --toml signoff/$(ECO_NAME).toml

# A list with one swept cell missing and one that was never removed must fail
eco-frozen-list-bad:
	$(call expect_failure,$@,$(PYTHON) $(ECO_HOME)/frozen_except.py --removed tests/cases/eco1/removed_short.txt \
	  --toml signoff/$(ECO_NAME).toml,'1 not listed' '1 not removed')
