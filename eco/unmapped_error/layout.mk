# Release 1.3's top: the metal-only change on a copy of 1.2's final top
# 1.2's final top stays as make builds it. The lane is 1.2's, views, GDS and all.

R13_START := $(R12_TOP_DIR)/rila_pli.final.def
R13_FINAL := $(R13_DIR)/rila_pli.final
R13_GDS := $(R13_DIR)/rila_pli.gds
R13_METAL_SCRIPTS := $(R13_HOME)/metal.tcl $(R13_HOME)/patch.tcl $(TOP_FLOW)
R13_METAL_VARIABLES = RESULTS=$(R13_DIR) SDC_FILE=$(R12_TOP_SDC) LANE_VIEWS=$(R12_LANE_VIEWS_DIR) METAL_START=$(R13_START)

# Layers of the final route
# The trial route of the changed nets (r13-metal-trial) used M2 to M7 and their vias: the ring
# node's nets that cross lane 2 and the reset wire that crosses lane 4 need M6 and M7 over the
# lanes, whose views block M1 to M5. The final route keeps to those layers, so M1, M8, M9 and
# the vias above M7 stay as 1.2 has them.
R13_ROUTE_LAYERS := METAL_BOTTOM=M2 METAL_TOP=M7

.PHONY: r13-metal-trial r13-route r13-final r13-gds r13-picture r13-layout r13-masks

# Trial route of the changed nets on every signal layer of the top
r13-metal-trial: $(R13_START) $(R12_LANE_VIEWS_DIR)/pli_lane.lef $(R13_METAL_SCRIPTS)
	mkdir -p $(R13_DIR)/trial
	$(call layout,$(R13_HOME)/metal.tcl,$(R13_DIR)/trial/metal.log,$(R13_METAL_VARIABLES) RESULTS=$(R13_DIR)/trial \
	  METAL_STAGE=trial METAL_BOTTOM=M2 METAL_TOP=M7)
	cat $(R13_DIR)/trial/reports/metal_trial.wires.txt

# The change: spares wired, every other net held, the changed nets routed on the chosen layers
r13-route: $(R13_DIR)/rila_pli.metal_route.def

$(R13_DIR)/rila_pli.metal_route.def: $(R13_START) $(R12_LANE_VIEWS_DIR)/pli_lane.lef $(R13_METAL_SCRIPTS)
	mkdir -p $(R13_DIR)
	$(call layout,$(R13_HOME)/metal.tcl,$(R13_DIR)/metal.log,$(R13_METAL_VARIABLES) METAL_STAGE=route $(R13_ROUTE_LAYERS))
	cat $(R13_DIR)/reports/metal_route.wires.txt

# The released DEF with the changed nets' new wiring in place of their old
$(R13_FINAL).def: $(R13_DIR)/rila_pli.metal_route.def $(R13_HOME)/splice.py
	$(PYTHON) $(R13_HOME)/splice.py --start $(R13_START) --patched $(R13_DIR)/rila_pli.patched.def --routed $< \
	  --changed $(R13_DIR)/changed_nets.txt --out $@

# Database, netlist and extracted wires of the final top
r13-final: $(R13_FINAL).odb

$(R13_FINAL).odb: $(R13_FINAL).def $(R13_HOME)/final.tcl $(R12_TOP_SDC) $(TOP_SDC) $(TOP_FLOW) \
    $(R12_LANE_VIEWS_DIR)/pli_lane_slow.lib $(R12_LANE_VIEWS_DIR)/pli_lane_fast.lib
	$(call layout,$(R13_HOME)/final.tcl,$(R13_DIR)/final.log,$(R13_METAL_VARIABLES))

# GDS with lane 1.2's stream
r13-gds: $(R13_GDS)

$(R13_GDS): $(R13_FINAL).def $(R12_LANE_VIEWS_DIR)/pli_lane.lef $(R12_LANE_GDS) flow/gds.py
	$(PYTHON) flow/gds.py --def $(R13_FINAL).def --top rila_pli \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LANE_GDS_LEFS) $(R12_LANE_VIEWS_DIR)/pli_lane.lef \
	  --gds $(LANE_GDS_CELLS) $(LANE_GDS_MACROS) --block pli_lane=$(R12_LANE_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(R13_DIR)/gds.log 2>&1 \
	  || { tail -20 $(R13_DIR)/gds.log; exit 1; }
	grep -E '^gds: ' $(R13_DIR)/gds.log

# Picture of the changed top
r13-picture: $(R13_FINAL).png

$(R13_FINAL).png: $(R13_FINAL).def flow/rila_pli/picture.tcl
	RESULTS=$(R13_DIR) PICTURE_STAGE=rila_pli.final PICTURE_HIDE="Layers/M8 Layers/M9" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/rila_pli/picture.tcl > $(R13_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(R13_DIR)/picture_final.log; exit 1; }
	test -s $@

r13-layout: r13-final r13-gds r13-picture

# Layers whose shapes differ between 1.2's and 1.3's top GDS, the masks that the change costs
r13-masks: $(R13_GDS) $(R12_TOP_GDS) $(R13_HOME)/masks.py
	$(PYTHON) $(R13_HOME)/masks.py --before $(R12_TOP_GDS) --after $(R13_GDS) --top rila_pli \
	  --out $(R13_DIR)/reports/masks.txt

# Loads of the changed nets and of the reset tree below the repaired wire, before and after
# Flat sessions in func at SS and FF on 1.2's and 1.3's top sign-off runs, with lane 1.2's. The
# before side needs 1.2's whole top run, which a clean checkout's make signoff does not repeat.
R13_BEFORE_RUN ?= build/signoff/rila_pli_r12
R13_TOP_RUN ?= build/signoff/rila_pli_r13
R13_LANE_RUN ?= build/signoff/pli_lane_r12
R13_LOADS_DIR ?= $(R13_DIR)/loads
R13_LOADS_SESSIONS := $(foreach side,before after,$(foreach corner,slow fast,$(R13_LOADS_DIR)/$(side)/func_$(corner)/figures.txt))

.PHONY: r13-loads

r13-loads:
	$(call r12_need,$(R13_DIR)/changed_nets.txt $(R13_BEFORE_RUN)/report.json $(R13_TOP_RUN)/report.json $(R13_LANE_RUN)/report.json)
	rm -rf $(R13_LOADS_DIR)
	for side in before after; do \
	  run=$$(test $$side = before && echo $(R13_BEFORE_RUN) || echo $(R13_TOP_RUN)); \
	  for corner in slow fast; do \
	    LOADS_NETS=$(R13_DIR)/changed_nets.txt $(MAKE) --no-print-directory -f scripts/flat.mk \
	      $(R13_LOADS_DIR)/$$side/func_$$corner/figures.txt FLAT_TOP_OUT=$$run FLAT_LANE_OUT=$(R13_LANE_RUN) \
	      FLAT_DIR=$(R13_LOADS_DIR)/$$side FLAT_TOP_SDC=$(R12_TOP_SDC) FLAT_REPORT=$(R13_HOME)/loads_report.tcl \
	      LAYOUT_THREADS=$(LAYOUT_THREADS) || exit 1; \
	  done; \
	done
	$(PYTHON) $(R13_HOME)/loads_table.py --before-slow $(R13_LOADS_DIR)/before/func_slow/loads.txt \
	  --before-fast $(R13_LOADS_DIR)/before/func_fast/loads.txt --after-slow $(R13_LOADS_DIR)/after/func_slow/loads.txt \
	  --after-fast $(R13_LOADS_DIR)/after/func_fast/loads.txt --out $(R13_LOADS_DIR)/loads_table.rst

# Difference in logic between 1.2's final top and the synthesis of 1.3's RTL
# Sign-off's equivalence check of 1.2's final DEF against 1.3's synthesis names the registers
# whose next state differs. The configuration is 1.3's with 1.2's layout, written to the build
# folder, and the check must fail on exactly the registers that the patch rewires.
R13_DIFFERENCE_DIR := $(R13_DIR)/difference
R13_CHANGED_REGISTERS := u_ring_node.out_q[9], u_ring_node.reply_q

.PHONY: r13-difference

r13-difference: $(R13_SYNTH) $(R13_START)
	mkdir -p $(R13_DIFFERENCE_DIR)
	echo "# Generated by eco/unmapped_error/layout.mk from signoff/$(R13_NAME).toml, with 1.2's final top as the layout" \
	  > $(R13_DIFFERENCE_DIR)/difference.toml
	sed -e 's|^def = .*|def = "$(R13_START)"|' -e 's|^gds = "$(R13_DIR)/rila_pli.gds"|gds = "$(R12_TOP_GDS)"|' \
	  signoff/$(R13_NAME).toml >> $(R13_DIFFERENCE_DIR)/difference.toml
	grep -q '^def = "$(R13_START)"' $(R13_DIFFERENCE_DIR)/difference.toml
	$(SIGNOFF) run $(R13_DIFFERENCE_DIR)/difference.toml --only equiv -j 4 --out $(R13_DIFFERENCE_DIR)/run \
	  > $(R13_DIFFERENCE_DIR)/equiv.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|ERROR) |fail registers' $(R13_DIFFERENCE_DIR)/equiv.log; \
	  test $$status -ne 0 || { echo "$@: 1.2's top passed against 1.3's synthesis, so the change is not in the RTL"; exit 1; }
	line=$$(grep -F "fail registers:" $(R13_DIFFERENCE_DIR)/equiv.log); \
	  case "$$line" in *"fail registers: 2 of "*) ;; *) echo "$@: FAIL not two registers differ"; exit 1;; esac; \
	  test "$${line##*synthesised netlist: }" = "$(R13_CHANGED_REGISTERS)" \
	    || { echo "$@: FAIL the differing registers are not $(R13_CHANGED_REGISTERS)"; exit 1; }
	echo "$@: the logic differs in $(R13_CHANGED_REGISTERS) alone"

# The list of differing registers must fail when it is not the change's
.PHONY: r13-difference-bad r13-masks-bad

r13-difference-bad:
	if $(MAKE) --no-print-directory r13-difference R13_CHANGED_REGISTERS=u_ring_node.reply_q \
	    R13_DIFFERENCE_DIR=$(R13_DIR)/difference_bad > $(R13_DIR)/difference_bad.log 2>&1; then \
	  echo "$@: a list without u_ring_node.out_q[9] passed"; exit 1; fi
	grep -F 'FAIL the differing registers are not u_ring_node.reply_q' $(R13_DIR)/difference_bad.log
	echo "$@: failed as it must"

# Two releases whose placed cells differ must fail the mask count: 1.1's top against 1.2's,
# which added the spare islands
r13-masks-bad: $(ECO_GDS) $(R12_TOP_GDS) $(R13_HOME)/masks.py
	if $(PYTHON) $(R13_HOME)/masks.py --before $(ECO_GDS) --after $(R12_TOP_GDS) --top rila_pli \
	    --out $(R13_DIR)/reports/masks_bad.txt > $(R13_DIR)/masks_bad.log 2>&1; then \
	  echo "$@: 1.1's and 1.2's tops passed as the same cells"; exit 1; fi
	grep -E '^masks: placed cells differ' $(R13_DIR)/masks_bad.log
	echo "$@: failed as it must"
