# Own checks of release 1.2

R12_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

R12_CHECKS_DIR ?= build/r12_checks
R12_TOP_RUN ?= build/signoff/rila_pli_r12
R12_LANE_RUN ?= build/signoff/pli_lane_r12
R12_CHECK_THREADS ?= 4
R12_FINAL := $(R12_TOP_DIR)/rila_pli.final
R12_LANE_NETLIST := $(R12_LANE_DIR)/pli_lane.routed.v
R12_LANE_DEF := $(R12_LANE_DIR)/pli_lane.routed.def
R12_SUBMAKE = $(MAKE) --no-print-directory
R12_SPARES := 'spare_*'

.PHONY: r12-checks r12-check-ir-sum r12-check-top-drop r12-check-top-drop-bad r12-four-state r12-four-state-bad \
        r12-check-floorplan-lane r12-check-floorplan-top r12-check-memory-paths r12-check-vt-lane r12-check-vt-top \
        r12-scan-shift-lane r12-scan-shift-top r12-scan-shift-plain-bad r12-budget-table r12-cell-breakdown \
        r12-lane-sources r12-spread-lane r12-spread-top r12-spare-map

# Static drop summed over both levels, and the top's own at the landings
R12_TOP_DROP_DIR := $(R12_CHECKS_DIR)/top_drop
R12_TOP_DROP_VARIABLES := TOP_DROP_DEF=$(R12_FINAL).def TOP_DROP_LANE_REPORT=$(R12_LANE_RUN)/report.json \
  TOP_DROP_POWER=$(R12_TOP_RUN)/power/instances.tsv

r12-check-ir-sum:
	$(call r12_need,$(R12_TOP_RUN)/report.json $(R12_LANE_RUN)/report.json)
	$(R12_SUBMAKE) check-ir-sum IR_SUM_TOP=$(R12_TOP_RUN) IR_SUM_LANE=$(R12_LANE_RUN)

# The lane's abstract of 1.2 is 1.0's byte for byte (r12-lef-same), so the check reads 1.0's.
r12-check-top-drop:
	$(call r12_need,$(R12_FINAL).def $(R12_TOP_RUN)/power/instances.tsv $(LANE_VIEWS_DIR)/pli_lane.lef)
	$(R12_SUBMAKE) check-top-drop TOP_DROP_DIR=$(R12_TOP_DROP_DIR) "TOP_DROP_VARIABLES=$(R12_TOP_DROP_VARIABLES)"

r12-check-top-drop-bad:
	$(call r12_need,$(R12_FINAL).def $(R12_TOP_RUN)/power/instances.tsv $(LANE_VIEWS_DIR)/pli_lane.abstract.lef)
	$(R12_SUBMAKE) check-top-drop-bad TOP_DROP_DIR=$(R12_TOP_DROP_DIR) CHECKS_DIR=$(R12_CHECKS_DIR)/checks \
	  "TOP_DROP_VARIABLES=$(R12_TOP_DROP_VARIABLES)"

# Four-state reset check on 1.1's sources, with lane 1.2's netlist at gate level
# The spare flops hold unknown values for ever, since their clocks are tied, and drive nothing.
r12-four-state: $(ECO_STAMP)
	$(call r12_need,$(R12_LANE_NETLIST))
	$(ECO_SUBMAKE) FOUR_STATE_DIR=$(R12_CHECKS_DIR)/four_state "RTL_FILES=$(ECO_RTL_FILES)" \
	  "BENCH_FILES=$(ECO_FOUR_STATE_BENCH)" "LANE_MODULES=$(ECO_LANE_MODULES)" "FOUR_STATE_ARGS=$(ECO_FOUR_STATE_ARGS)" \
	  FOUR_STATE_LANE_NETLIST=$(R12_LANE_NETLIST) -k four-state-rtl four-state-gates

r12-four-state-bad:
	$(R12_SUBMAKE) eco-four-state-bad ECO_CHECKS_DIR=$(R12_CHECKS_DIR)

# Floorplans of both levels
# The lane's check counts utilization of the final lane with its spares, beside 1.0's placed figure.
R12_FLOORPLAN_DIR := $(R12_CHECKS_DIR)/floorplan_top

r12-check-floorplan-lane:
	$(call r12_need,$(R12_LANE_DEF))
	$(PYTHON) scripts/check_floorplan.py --def $(R12_LANE_DEF) --setup flow/pli_lane/setup.tcl --spares $(R12_SPARES) \
	  $(addprefix --pin-group ,$(LANE_EXTRA_PIN_GROUPS))

r12-check-floorplan-top:
	$(call r12_need,$(R12_FINAL).def $(R12_LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(R12_FLOORPLAN_DIR)
	RESULTS=$(R12_FLOORPLAN_DIR) SDC_FILE=$(R12_TOP_SDC) LANE_VIEWS=$(R12_LANE_VIEWS_DIR) TOP_LAYOUT=$(R12_FINAL).def \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(R12_FLOORPLAN_DIR)/check.log 2>&1; \
	  status=$$?; grep '^check_top_floorplan:' $(R12_FLOORPLAN_DIR)/check.log; exit $$status

# Memory paths of lane 1.2
r12-check-memory-paths:
	$(call r12_need,$(R12_LANE_NETLIST) $(R12_LANE_DEF))
	$(R12_SUBMAKE) check-memory-paths LANE_PLACED_NETLIST=$(R12_LANE_NETLIST) LANE_PLACED_DEF=$(R12_LANE_DEF)

# Threshold-voltage mix of both levels
r12-check-vt-lane:
	$(call r12_need,$(R12_LANE_DEF))
	$(R12_SUBMAKE) check-vt-lane LANE_PLACED_DEF=$(R12_LANE_DEF)

r12-check-vt-top:
	$(call r12_need,$(R12_FINAL).def $(R12_LANE_DEF))
	$(R12_SUBMAKE) check-vt-top TOP_PLACED_DEF=$(R12_FINAL).def LANE_PLACED_DEF=$(R12_LANE_DEF)

# Scan shift through the lane's 8 chains, and the top's 8 with the lanes' 64
# Spare flops lie on no chain and are exempt by name. Flops without scan are held to 1.0's four.
R12_SCAN_LOG := $(R12_CHECKS_DIR)/scan_shift_top.log

r12-scan-shift-lane:
	$(call r12_need,$(R12_LANE_NETLIST))
	$(R12_SUBMAKE) scan-shift-lane CHECKS_DIR=$(R12_CHECKS_DIR)/checks LANE_PLACED_NETLIST=$(R12_LANE_NETLIST)

r12-scan-shift-top:
	$(call r12_need,$(R12_FINAL).v $(R12_LANE_NETLIST) $(R12_LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(R12_CHECKS_DIR)
	$(R12_SUBMAKE) scan-shift-top CHECKS_DIR=$(R12_CHECKS_DIR)/checks TOP_PLACED_NETLIST=$(R12_FINAL).v \
	  LANE_PLACED_NETLIST=$(R12_LANE_NETLIST) LANE_LEF_VIEW=$(R12_LANE_VIEWS_DIR)/pli_lane.lef > $(R12_SCAN_LOG) 2>&1; \
	  status=$$?; grep -v '^scan_shift: scan_in\[' $(R12_SCAN_LOG) | tail -n 12; exit $$status
	$(call eco_scan_counts,$(R12_SCAN_LOG),$(ECO_SCAN_CHAINS),$(ECO_PLAIN_FLOPS))

r12-scan-shift-plain-bad:
	$(R12_SUBMAKE) eco-scan-shift-plain-bad ECO_CHECKS_DIR=$(R12_CHECKS_DIR) ECO_SCAN_LOG=$(R12_SCAN_LOG)

# Budget table from lane 1.2's sign-off run and the flat sessions of r12-flat-timing
# The budgets are read from the released lane constraints, which 1.2's source unchanged, and
# scan_en's from 1.2's.
r12-budget-table:
	$(call r12_need,$(R12_CHECKS_DIR)/flat/flat_timing.csv $(R12_LANE_RUN)/report.json)
	$(PYTHON) scripts/budget_table.py --lane $(R12_LANE_RUN) --lane-def $(R12_LANE_DEF) --flat $(R12_CHECKS_DIR)/flat --sdc $(LANE_SDC) \
	  --extra-sdc $(R12_LANE_SDC) \
	  --limits $(BUDGET_LIMITS) --flat-ports --out $(R12_CHECKS_DIR)/budgets_table.rst

# Cell breakdown of the top, spares and 1.1's change by their prefixes
r12-cell-breakdown:
	$(call r12_need,$(R12_FINAL).def $(TOP_SYNTH))
	$(PYTHON) scripts/cell_breakdown.py --def $(R12_FINAL).def --synth $(TOP_SYNTH) --spares $(R12_SPARES) \
	  --out $(R12_CHECKS_DIR)/cells_table.rst

# The lane's supply feeds against the top's landings
r12-lane-sources:
	$(call r12_need,$(R12_FINAL).def $(R12_LANE_VIEWS_DIR)/pli_lane.lef)
	$(PYTHON) scripts/lane_sources.py check --top-def $(R12_FINAL).def --lane-lef $(R12_LANE_VIEWS_DIR)/pli_lane.lef \
	  --toml signoff/pli_lane_r12.toml

# Steps for the sign-off command
R12_SIGNOFF_STEPS = \
  "r12-lef-same=$(R12_SUBMAKE) r12-lef-same" \
  "r12-lef-same-bad=$(R12_SUBMAKE) r12-lef-same-bad" \
  "r12-lane-sources=$(R12_SUBMAKE) r12-lane-sources" \
  "spares-spread-lane=$(R12_SUBMAKE) spares-spread-lane" \
  "spares-spread-top=$(R12_SUBMAKE) spares-spread-top" \
  "spares-checks-bad=$(R12_SUBMAKE) spares-checks-bad" \
  "r12-leakage=$(R12_SUBMAKE) r12-leakage" \
  "r12-flat-timing=$(R12_SUBMAKE) r12-flat-timing" \
  "r12-flat-timing-bad=$(R12_SUBMAKE) r12-flat-timing-bad" \
  "r12-check-ir-sum=$(R12_SUBMAKE) r12-check-ir-sum" \
  "r12-check-top-drop=$(R12_SUBMAKE) r12-check-top-drop" \
  "r12-check-top-drop-bad=$(R12_SUBMAKE) r12-check-top-drop-bad" \
  "r12-four-state=$(R12_SUBMAKE) r12-four-state" \
  "r12-check-floorplan-lane=$(R12_SUBMAKE) r12-check-floorplan-lane" \
  "r12-check-floorplan-top=$(R12_SUBMAKE) r12-check-floorplan-top" \
  "r12-check-memory-paths=$(R12_SUBMAKE) r12-check-memory-paths" \
  "r12-check-vt-lane=$(R12_SUBMAKE) r12-check-vt-lane" \
  "r12-check-vt-top=$(R12_SUBMAKE) r12-check-vt-top" \
  "r12-scan-shift-lane=$(R12_SUBMAKE) r12-scan-shift-lane" \
  "r12-scan-shift-top=$(R12_SUBMAKE) r12-scan-shift-top" \
  "r12-scan-shift-plain-bad=$(R12_SUBMAKE) r12-scan-shift-plain-bad" \
  "r12-budget-table=$(R12_SUBMAKE) r12-budget-table" \
  "r12-cell-breakdown=$(R12_SUBMAKE) r12-cell-breakdown" \
  "handoff-1.2=$(R12_SUBMAKE) handoff-1.2" \
  "r12-handoff-ports-bad=$(R12_SUBMAKE) r12-handoff-ports-bad"

r12-checks:
	scripts/ci_steps.sh $(R12_SIGNOFF_STEPS)

.DEFAULT_GOAL := $(R12_CHECKS_SAVED_GOAL)
