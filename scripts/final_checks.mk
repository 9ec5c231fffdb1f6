# Four-state reset check and summed IR drop

# The simulator's commands come from the tools include
include tools/sim.mk

# keep the including makefile's default goal
FINAL_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3
LANE_DIR ?= build/pli_lane

# The bench's sources and runs come from tb/tb.mk
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_RUN ?= resets
FOUR_STATE_ARGS = $(call run_args,$(FOUR_STATE_RUN)) +period_ns=$(PERIOD_NS)
FOUR_STATE_LANE_NETLIST ?= $(LANE_DIR)/pli_lane.routed.v
FOUR_STATE_TIMEOUT ?= 600
FOUR_STATE_MODELS := $(addprefix $(FOUR_STATE_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

# The lane's own modules, which the gate-level run takes from the routed netlist
LANE_MODULES = rtl/pli_lane.sv $(filter rtl/pli_lane_% rtl/pli_sram_%,$(RTL_FILES))

.PHONY: four-state four-state-rtl four-state-gates four-state-bad check-ir-sum check-ir-sum-bad

$(FOUR_STATE_MODELS):
	$(PYTHON) scripts/four_state.py models --out $(FOUR_STATE_DIR)/kit_models

# $(call four_state,NAME,SOURCES)
define four_state
	mkdir -p $(FOUR_STATE_DIR)
	rm -f $(FOUR_STATE_DIR)/$(1).log $(FOUR_STATE_DIR)/$(1).status
	@echo "four-state run $(1): $(FOUR_STATE_ARGS)"
	timeout $(FOUR_STATE_TIMEOUT) $(call sim_run,rila_pli_tb,$(2) $(BENCH_FILES),$(FOUR_STATE_MODELS),$(FOUR_STATE_ARGS),$(FOUR_STATE_DIR)/$(1).log); \
	  echo $$? > $(FOUR_STATE_DIR)/$(1).status
	$(PYTHON) scripts/four_state.py verdict --log $(FOUR_STATE_DIR)/$(1).log --status $(FOUR_STATE_DIR)/$(1).status
endef

four-state: four-state-rtl four-state-gates

# RTL from an unknown start
four-state-rtl: $(FOUR_STATE_MODELS)
	$(call four_state,rtl,$(RTL_FILES))

# Top RTL around eight routed lanes
four-state-gates: $(FOUR_STATE_MODELS)
	test -f $(FOUR_STATE_LANE_NETLIST) || { echo "FAIL four-state: no lane netlist $(FOUR_STATE_LANE_NETLIST)"; exit 1; }
	$(call four_state,gates,$(filter-out $(LANE_MODULES),$(RTL_FILES)) $(FOUR_STATE_LANE_NETLIST))

# The result buffer's data bits lose their reset in a copy of the RTL, so res_last, res_mask and res_slot stay
# unknown until the first result beat.
FOUR_STATE_BAD_DIR := $(FOUR_STATE_DIR)/bad
FOUR_STATE_BAD_RTL := $(FOUR_STATE_BAD_DIR)/pli_result_arb.sv

four-state-bad: $(FOUR_STATE_MODELS)
	mkdir -p $(FOUR_STATE_BAD_DIR)
	sed 's/\.CLEAR_WIDTH(BEAT_BITS)/.CLEAR_WIDTH(0)/' rtl/pli_result_arb.sv > $(FOUR_STATE_BAD_RTL)
	! cmp -s rtl/pli_result_arb.sv $(FOUR_STATE_BAD_RTL) || { echo "four-state-bad: the patch found nothing to change"; exit 1; }
	rm -f $(FOUR_STATE_BAD_DIR)/bad.log $(FOUR_STATE_BAD_DIR)/bad.status
	timeout $(FOUR_STATE_TIMEOUT) $(call sim_run,rila_pli_tb,$(filter-out rtl/pli_result_arb.sv,$(RTL_FILES)) $(FOUR_STATE_BAD_RTL) $(BENCH_FILES),$(FOUR_STATE_MODELS),$(FOUR_STATE_ARGS),$(FOUR_STATE_BAD_DIR)/bad.log); \
	  echo $$? > $(FOUR_STATE_BAD_DIR)/bad.status
	$(call expect_failure,$@,$(PYTHON) scripts/four_state.py verdict --log $(FOUR_STATE_BAD_DIR)/bad.log \
	  --status $(FOUR_STATE_BAD_DIR)/bad.status,'res_last is unknown' 'res_mask is unknown' 'res_slot is unknown')

# Static IR drop of both levels against the whole budget, from their sign-off runs
IR_SUM_LANE ?= build/signoff/pli_lane
IR_SUM_TOP ?= build/signoff/rila_pli
IR_SUM_LIMIT ?= 2.0
IR_SUM_CASES := tests/cases/ir_sum

check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --level pli_lane=$(IR_SUM_LANE) --level rila_pli=$(IR_SUM_TOP) --limit $(IR_SUM_LIMIT)

check-ir-sum-bad:
	$(call expect_failure,$@-over,$(PYTHON) scripts/ir_sum.py --limit 2.0 \
	  --level pli_lane=$(IR_SUM_CASES)/lane --level rila_pli=$(IR_SUM_CASES)/top_over,'VDD: the levels.* drops add to 2.0432%')
	$(call expect_failure,$@-rail,$(PYTHON) scripts/ir_sum.py --limit 2.0 \
	  --level pli_lane=$(IR_SUM_CASES)/lane --level rila_pli=$(IR_SUM_CASES)/top_no_vss,'rila_pli: no drop/VSS item')

# Top drop from the lanes' landings
# The same solve as the sign-off command's at the top, from the same instance powers, with each
# lane's power split evenly over its landing pads, so that the two figures can be held to each
# other. It runs in OpenROAD, whose solver gives the command's figures node for node; the layout
# tool's read 0.09 points higher (tools/README.rst).
TOP_DROP_DIR ?= build/top_drop
OPENROAD ?= openroad
TOP_DROP_VARIABLES = TOP_DROP_DEF=$(TOP_DIR)/rila_pli.final.def TOP_DROP_LANE_REPORT=build/signoff/pli_lane/report.json \
  TOP_DROP_POWER=build/signoff/rila_pli/power/instances.tsv

.PHONY: check-top-drop check-top-drop-bad

check-top-drop:
	mkdir -p $(TOP_DROP_DIR)
	$(TOP_DROP_VARIABLES) TOP_DROP_LANE_LEF=$(LANE_DIR)/views/pli_lane.lef TOP_DROP_RESULTS=$(TOP_DROP_DIR) $(OPENROAD) -threads 4 -no_init -no_splash -exit \
	  scripts/top_drop.tcl > $(TOP_DROP_DIR)/top_drop.log 2>&1; status=$$?; \
	  grep '^top_drop: ' $(TOP_DROP_DIR)/top_drop.log; exit $$status

# The abstract with whole straps puts each lane's current at the middle of each strap.
check-top-drop-bad:
	$(call expect_failure,$@,$(TOP_DROP_VARIABLES) TOP_DROP_LANE_LEF=$(LANE_DIR)/views/pli_lane.abstract.lef TOP_DROP_RESULTS=$(TOP_DROP_DIR)/whole \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/top_drop.tcl,"over the top's 1.5%")

.DEFAULT_GOAL := $(FINAL_SAVED_GOAL)
