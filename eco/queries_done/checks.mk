# Own checks and hand-off views of the changed top

ECO_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_CHECKS_DIR ?= build/eco1_checks
ECO_SIGNOFF_RUN ?= build/signoff/$(ECO_NAME)
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_CHECK_THREADS ?= 4
ECO_FINAL := $(ECO_DIR)/rila_pli.final
ECO_LANE_SIGNOFF := build/signoff/pli_lane
ECO_LANE_NETLIST := $(LANE_DIR)/pli_lane.routed.v
ECO_LANE_DEF := $(LANE_DIR)/pli_lane.routed.def
ECO_SUBMAKE = $(MAKE) --no-print-directory

# Stop with a FAIL line on a missing or empty input
# $(call eco_need,FILES)
eco_need = for file in $(1); do test -s $$file || { echo "$@: FAIL missing or empty input $$file"; exit 1; }; done

.PHONY: eco-checks eco-flat-timing eco-check-ir-sum eco-check-top-drop eco-check-top-drop-bad \
        eco-four-state eco-four-state-rtl eco-four-state-gates eco-four-state-bad \
        eco-check-floorplan-top eco-check-memory-paths eco-check-vt-top eco-scan-shift-top eco-scan-shift-plain-bad \
        eco-handoff eco-handoff-lef-bad eco-handoff-ports-bad eco-budget-table eco-cell-breakdown

# Flat timing of the changed top with its lanes
ECO_FLAT_DIR := $(ECO_CHECKS_DIR)/flat

eco-flat-timing:
	$(call eco_need,$(ECO_SIGNOFF_RUN)/layout/final.v $(ECO_SIGNOFF_RUN)/report.json)
	$(ECO_SUBMAKE) flat-timing FLAT_TOP_OUT=$(ECO_SIGNOFF_RUN) FLAT_LANE_OUT=$(ECO_LANE_SIGNOFF) \
	  FLAT_DIR=$(ECO_FLAT_DIR) LAYOUT_THREADS=$(ECO_CHECK_THREADS)

# Static drop summed over both levels, and the top's own at the landings
ECO_TOP_DROP_DIR := $(ECO_CHECKS_DIR)/top_drop
ECO_TOP_DROP_VARIABLES := TOP_DROP_DEF=$(ECO_FINAL).def TOP_DROP_LANE_REPORT=$(ECO_LANE_SIGNOFF)/report.json \
  TOP_DROP_POWER=$(ECO_SIGNOFF_RUN)/power/instances.tsv

eco-check-ir-sum:
	$(call eco_need,$(ECO_SIGNOFF_RUN)/report.json)
	$(ECO_SUBMAKE) check-ir-sum IR_SUM_TOP=$(ECO_SIGNOFF_RUN) IR_SUM_LANE=$(ECO_LANE_SIGNOFF)

eco-check-top-drop:
	$(call eco_need,$(ECO_FINAL).def $(ECO_SIGNOFF_RUN)/power/instances.tsv)
	$(ECO_SUBMAKE) check-top-drop TOP_DROP_DIR=$(ECO_TOP_DROP_DIR) "TOP_DROP_VARIABLES=$(ECO_TOP_DROP_VARIABLES)"

eco-check-top-drop-bad:
	$(call eco_need,$(ECO_FINAL).def $(ECO_SIGNOFF_RUN)/power/instances.tsv)
	$(ECO_SUBMAKE) check-top-drop-bad TOP_DROP_DIR=$(ECO_TOP_DROP_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR)/checks \
	  "TOP_DROP_VARIABLES=$(ECO_TOP_DROP_VARIABLES)"

# Four-state reset check on the patched sources
# The lane's modules are named by their patched paths, because 1.0's list matches rtl/ alone.
# The run's plusargs come from the patched copy of the run list.
ECO_FOUR_STATE_DIR := $(ECO_CHECKS_DIR)/four_state
ECO_RTL_FILES = $(ECO_RTL) $(sort $(wildcard models/*.v))
ECO_FOUR_STATE_BENCH = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_LANE_MODULES = $(ECO_SRC)/rtl/pli_lane.sv $(filter $(ECO_SRC)/rtl/pli_lane_% $(ECO_SRC)/rtl/pli_sram_%,$(ECO_RTL))
ECO_FOUR_STATE_ARGS = $(shell awk '$$1 == "$(FOUR_STATE_RUN)" {$$1 = ""; print}' $(ECO_SRC)/tb/runs.txt) +period_ns=$(PERIOD_NS)
ECO_FOUR_STATE_MAKE = $(ECO_SUBMAKE) FOUR_STATE_DIR=$(ECO_FOUR_STATE_DIR) "RTL_FILES=$(ECO_RTL_FILES)" \
  "BENCH_FILES=$(ECO_FOUR_STATE_BENCH)" "LANE_MODULES=$(ECO_LANE_MODULES)" "FOUR_STATE_ARGS=$(ECO_FOUR_STATE_ARGS)" \
  FOUR_STATE_LANE_NETLIST=$(ECO_LANE_NETLIST)

eco-four-state: eco-four-state-rtl eco-four-state-gates

eco-four-state-rtl eco-four-state-gates: eco-four-state-%: $(ECO_STAMP)
	$(call eco_need,$(ECO_SRC)/tb/runs.txt $(ECO_RTL_FILES) $(ECO_FOUR_STATE_BENCH))
	test -n "$(strip $(ECO_LANE_MODULES))"
	$(ECO_FOUR_STATE_MAKE) four-state-$*

# Bad cases, each a copy of one patched file with a reset taken off
# $(call eco_four_state_bad,NAME,FILE,SED PROGRAM,REASONS)
ECO_FOUR_STATE_BAD_DIR := $(ECO_FOUR_STATE_DIR)/bad
ECO_FOUR_STATE_BAD_MODELS = $(addprefix $(ECO_FOUR_STATE_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

define eco_four_state_bad
	mkdir -p $(ECO_FOUR_STATE_BAD_DIR)/$(1)
	sed $(3) $(ECO_SRC)/rtl/$(2) > $(ECO_FOUR_STATE_BAD_DIR)/$(1)/$(2)
	! cmp -s $(ECO_SRC)/rtl/$(2) $(ECO_FOUR_STATE_BAD_DIR)/$(1)/$(2) || { echo "$@: $(1): the edit found nothing to change"; exit 1; }
	rm -f $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.log $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.status
	@echo "four-state bad run $(1): $(ECO_FOUR_STATE_ARGS)"
	timeout $(FOUR_STATE_TIMEOUT) $(call sim_run,rila_pli_tb,$(filter-out $(ECO_SRC)/rtl/$(2),$(ECO_RTL_FILES)) \
	  $(ECO_FOUR_STATE_BAD_DIR)/$(1)/$(2) $(ECO_FOUR_STATE_BENCH),$(ECO_FOUR_STATE_BAD_MODELS),$(ECO_FOUR_STATE_ARGS),\
	  $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.log); echo $$? > $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.status
	$(call expect_failure,$@-$(1),$(PYTHON) scripts/four_state.py verdict --log $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.log \
	  --status $(ECO_FOUR_STATE_BAD_DIR)/$(1)/bad.status,$(4))
endef

# The result buffer's data bits, as in 1.0's bad case, and the new count
eco-four-state-bad: CHECKS_DIR = $(ECO_CHECKS_DIR)/checks
eco-four-state-bad: $(ECO_STAMP)
	$(call eco_need,$(ECO_SRC)/rtl/pli_result_arb.sv $(ECO_SRC)/rtl/pli_ring_regs.sv $(ECO_SRC)/tb/runs.txt $(ECO_FOUR_STATE_BENCH))
	$(PYTHON) scripts/four_state.py models --out $(ECO_FOUR_STATE_DIR)/kit_models
	$(call eco_four_state_bad,result_buffer,pli_result_arb.sv,'s/\.CLEAR_WIDTH(BEAT_BITS)/.CLEAR_WIDTH(0)/',\
	  'res_last is unknown' 'res_mask is unknown' 'res_slot is unknown')
	$(call eco_four_state_bad,queries_done,pli_ring_regs.sv,'/queries_done_q <= 16.h0000;/d',\
	  'ring_out is unknown' 'QUERIES_DONE reads 0. the host accepted')

# Floorplan of the changed top
# The check runs on the final DEF from a results folder of its own, so nothing lands beside the ECO.
ECO_FLOORPLAN_DIR := $(ECO_CHECKS_DIR)/floorplan_top

eco-check-floorplan-top:
	$(call eco_need,$(ECO_FINAL).def $(LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(ECO_FLOORPLAN_DIR)
	RESULTS=$(ECO_FLOORPLAN_DIR) SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS_DIR) TOP_LAYOUT=$(ECO_FINAL).def \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(ECO_FLOORPLAN_DIR)/check.log 2>&1; \
	  status=$$?; grep '^check_top_floorplan:' $(ECO_FLOORPLAN_DIR)/check.log; exit $$status

# Memory paths
# Every memory sits in the lane, which the ECO leaves alone, and the script reads the kit's LEF
# alone, so it cannot read the top. The check runs on the routed lane as 1.0's sign-off does.
eco-check-memory-paths:
	$(call eco_need,$(ECO_LANE_NETLIST) $(ECO_LANE_DEF))
	$(ECO_SUBMAKE) check-memory-paths LANE_PLACED_NETLIST=$(ECO_LANE_NETLIST) LANE_PLACED_DEF=$(ECO_LANE_DEF)

# Threshold-voltage mix of the changed top, alone and with its lanes
# The DEF is tested first, because check-vt-top falls back to 1.0's synthesis without it.
eco-check-vt-top:
	$(call eco_need,$(ECO_FINAL).def $(ECO_LANE_DEF))
	$(ECO_SUBMAKE) check-vt-top TOP_PLACED_DEF=$(ECO_FINAL).def LANE_PLACED_DEF=$(ECO_LANE_DEF)

# Scan shift through the top's 8 chains and the lanes' 64
# The script only counts flops without scan, so a flop that the ECO adds without scan would pass
# the shift. The count is held to 1.0's, which has 4 (the reset synchronizers' flops).
ECO_SCAN_CHAINS ?= 72
ECO_PLAIN_FLOPS ?= 4
ECO_SCAN_LOG := $(ECO_CHECKS_DIR)/scan_shift_top.log

# $(call eco_scan_counts,LOG,CHAINS,PLAIN FLOPS)
eco_scan_counts = grep -q '^scan_shift: PASS: $(2) chains shift' $(1) \
  || { echo "$@: FAIL the shift did not pass through $(2) chains"; exit 1; }; \
  plain=$$(sed -n 's/^scan_shift: .* lie on traced chains, beside \([0-9]*\) flops without scan$$/\1/p' $(1)); \
  test -n "$$plain" || { echo "$@: FAIL no count of flops without scan in $(1)"; exit 1; }; \
  test $$plain -le $(3) || { echo "$@: FAIL $$plain flops without scan, at most $(3)"; exit 1; }; \
  echo "$@: $(2) chains, $$plain flops without scan, at most $(3)"

eco-scan-shift-top:
	$(call eco_need,$(ECO_FINAL).v $(ECO_LANE_NETLIST) $(LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(ECO_CHECKS_DIR)
	$(ECO_SUBMAKE) scan-shift-top CHECKS_DIR=$(ECO_CHECKS_DIR)/checks TOP_PLACED_NETLIST=$(ECO_FINAL).v \
	  LANE_PLACED_NETLIST=$(ECO_LANE_NETLIST) LANE_LEF_VIEW=$(LANE_VIEWS_DIR)/pli_lane.lef > $(ECO_SCAN_LOG) 2>&1; \
	  status=$$?; grep -v '^scan_shift: scan_in\[' $(ECO_SCAN_LOG) | tail -n 12; exit $$status
	$(call eco_scan_counts,$(ECO_SCAN_LOG),$(ECO_SCAN_CHAINS),$(ECO_PLAIN_FLOPS))

# The count of the passing run must fail against one flop fewer
eco-scan-shift-plain-bad:
	$(call eco_need,$(ECO_SCAN_LOG))
	if ( $(call eco_scan_counts,$(ECO_SCAN_LOG),$(ECO_SCAN_CHAINS),$(shell echo $$(( $(ECO_PLAIN_FLOPS) - 1 )))) ) \
	    > $(ECO_CHECKS_DIR)/scan_plain_bad.log 2>&1; then \
	  cat $(ECO_CHECKS_DIR)/scan_plain_bad.log; echo "$@: the count passed under a lower limit"; exit 1; fi
	grep 'FAIL .* flops without scan, at most' $(ECO_CHECKS_DIR)/scan_plain_bad.log
	if ( $(call eco_scan_counts,$(ECO_SCAN_LOG),71,$(ECO_PLAIN_FLOPS)) ) > $(ECO_CHECKS_DIR)/scan_chains_bad.log 2>&1; then \
	  echo "$@: 71 chains passed"; exit 1; fi
	grep 'FAIL the shift did not pass through 71 chains' $(ECO_CHECKS_DIR)/scan_chains_bad.log
	echo "$@: both counts failed as they must"

# Hand-off views of the changed top
# 1.0's rules run with the ECO's final top in place of 1.0's. The ECO's files and the lane's are
# marked old, so that make never tries to rebuild them from 1.0's stages or the ECO's. It then
# cannot see a newer ECO either, so the views start afresh each time.
ECO_HANDOFF_INPUTS := $(addprefix $(ECO_FINAL).,odb def v spef) $(ECO_DIR)/rila_pli.gds \
  $(LANE_ROUTED) $(LANE_DIR)/pli_lane.routed.v $(LANE_DIR)/pli_lane.routed.spef $(LANE_GDS) \
  $(LANE_VIEWS_DIR)/pli_lane.lef $(LANE_VIEWS_DIR)/pli_lane.abstract.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS_DIR)/pli_lane_$(corner).lib)
ECO_HANDOFF_MAKE = $(ECO_SUBMAKE) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP=$(ECO_FINAL) TOP_GDS=$(ECO_DIR)/rila_pli.gds \
  "HANDOFF_VARIABLES=RESULTS=$(ECO_DIR) LANE_VIEWS=$(LANE_VIEWS_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_HANDOFF_DIR)/logs" \
  LAYOUT_THREADS=$(ECO_CHECK_THREADS) $(addprefix -o ,$(ECO_HANDOFF_INPUTS))

eco-handoff:
	$(call eco_need,$(ECO_HANDOFF_INPUTS))
	rm -rf $(ECO_HANDOFF_DIR)
	$(ECO_HANDOFF_MAKE) handoff-1.0

eco-handoff-lef-bad:
	$(ECO_HANDOFF_MAKE) handoff-lef-bad

# Needs the views of eco-handoff
eco-handoff-ports-bad:
	$(call eco_need,$(ECO_HANDOFF_DIR)/rila_pli_fast.lib $(ECO_HANDOFF_DIR)/logs/ports_slow.rpt)
	$(ECO_HANDOFF_MAKE) handoff-ports-bad

# Tables of the plan, written beside the checks
# The budget table takes the lanes' ports from the flat sessions of eco-flat-timing.
eco-budget-table:
	$(call eco_need,$(ECO_FLAT_DIR)/flat_timing.csv)
	$(PYTHON) scripts/budget_table.py $(BUDGET_ARGS) --flat $(ECO_FLAT_DIR) --out $(ECO_CHECKS_DIR)/budgets_table.rst

# The breakdown matches cells by name with one synthesis. The changed top keeps 1.0's cells under
# 1.0's names and adds the ECO's under the prefix eco1_, so the script finds no class for those and
# fails. The target is therefore left out of the step lists.
eco-cell-breakdown:
	$(call eco_need,$(ECO_FINAL).def $(TOP_SYNTH))
	$(PYTHON) scripts/cell_breakdown.py --def $(ECO_FINAL).def --synth $(TOP_SYNTH) --out $(ECO_CHECKS_DIR)/cells_table.rst

# Steps for the sign-off and test commands
# The scan count's bad case reads the log of the shift, and the port comparison's the views.
ECO_SIGNOFF_STEPS = \
  "eco-flat-timing=$(ECO_SUBMAKE) eco-flat-timing" \
  "eco-check-ir-sum=$(ECO_SUBMAKE) eco-check-ir-sum" \
  "eco-check-top-drop=$(ECO_SUBMAKE) eco-check-top-drop" \
  "eco-check-top-drop-bad=$(ECO_SUBMAKE) eco-check-top-drop-bad" \
  "eco-four-state=$(ECO_SUBMAKE) -k eco-four-state" \
  "eco-four-state-bad=$(ECO_SUBMAKE) eco-four-state-bad" \
  "eco-check-floorplan-top=$(ECO_SUBMAKE) eco-check-floorplan-top" \
  "eco-check-memory-paths=$(ECO_SUBMAKE) eco-check-memory-paths" \
  "eco-check-vt-top=$(ECO_SUBMAKE) eco-check-vt-top" \
  "eco-scan-shift-top=$(ECO_SUBMAKE) eco-scan-shift-top" \
  "eco-scan-shift-plain-bad=$(ECO_SUBMAKE) eco-scan-shift-plain-bad" \
  "eco-budget-table=$(ECO_SUBMAKE) eco-budget-table" \
  "eco-handoff=$(ECO_SUBMAKE) eco-handoff" \
  "eco-handoff-lef-bad=$(ECO_SUBMAKE) eco-handoff-lef-bad" \
  "eco-handoff-ports-bad=$(ECO_SUBMAKE) eco-handoff-ports-bad"

ECO_CI_STEPS = \
  "eco-four-state-rtl=$(ECO_SUBMAKE) eco-four-state-rtl" \
  "eco-four-state-bad=$(ECO_SUBMAKE) eco-four-state-bad"

# Run every step once, counted
eco-checks:
	scripts/ci_steps.sh $(ECO_SIGNOFF_STEPS)

.DEFAULT_GOAL := $(ECO_CHECKS_SAVED_GOAL)
