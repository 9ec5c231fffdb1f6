# Own checks of release 1.3

R13_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

R13_FINAL ?= $(R13_DIR)/rila_pli.final
R13_FINAL_DIR = $(patsubst %/,%,$(dir $(R13_FINAL)))
R13_GDS ?= $(R13_FINAL_DIR)/rila_pli.gds
R13_TOP_RUN ?= build/signoff/$(R13_NAME)
R13_LANE_RUN ?= build/signoff/pli_lane_r12
R13_CHECKS_DIR ?= build/r13_checks
R13_CHECK_THREADS ?= 4
R13_SUBMAKE = $(MAKE) --no-print-directory

# The lane is 1.2's, and the top reads 1.2's constraints
R13_LANE_NETLIST := $(R12_LANE_DIR)/pli_lane.routed.v
R13_LANE_DEF := $(R12_LANE_DIR)/pli_lane.routed.def
R13_LANE_VIEWS_DIR := $(R12_LANE_VIEWS_DIR)
R13_TOP_SDC := $(R12_TOP_SDC)

.PHONY: r13-checks r13-flat-timing r13-flat-timing-bad r13-check-ir-sum r13-check-top-drop r13-check-top-drop-bad \
        r13-four-state r13-four-state-rtl r13-four-state-gates r13-four-state-bad r13-check-floorplan-top \
        r13-check-memory-paths r13-check-vt-lane r13-check-vt-top r13-scan-shift-lane r13-scan-shift-plain-bad \
        r13-budget-table r13-lane-sources r13-lane-sources-bad r13-handoff r13-handoff-ports-bad early-top-r13

# Flat timing across both levels
# 1.2's targets run on 1.3's sign-off run. They time scan_en at the SE pins in capture, and their
# three bad cases are a session with scan_en held, a reference that is no register, and a planted
# negative slack.
R13_FLAT_DIR ?= $(R13_CHECKS_DIR)/flat
R13_FLAT_MAKE = $(R13_SUBMAKE) R12_TOP_RUN=$(R13_TOP_RUN) R12_LANE_RUN=$(R13_LANE_RUN) R12_CHECKS_DIR=$(R13_CHECKS_DIR) \
  R12_FLAT_DIR=$(R13_FLAT_DIR) R12_CHECK_THREADS=$(R13_CHECK_THREADS)

r13-flat-timing:
	$(R13_FLAT_MAKE) r12-flat-timing

r13-flat-timing-bad:
	$(R13_FLAT_MAKE) r12-flat-timing-bad

# Static drop summed over both levels
r13-check-ir-sum:
	$(call r12_need,$(R13_TOP_RUN)/report.json $(R13_LANE_RUN)/report.json)
	$(R13_SUBMAKE) check-ir-sum IR_SUM_TOP=$(R13_TOP_RUN) IR_SUM_LANE=$(R13_LANE_RUN)

# The top's own drop at the lanes' landings
# The solve is check-top-drop's, with lane 1.2's abstract in place of 1.0's.
R13_TOP_DROP_DIR := $(R13_CHECKS_DIR)/top_drop
R13_TOP_DROP_INPUTS = $(R13_FINAL).def $(R13_TOP_RUN)/power/instances.tsv $(R13_LANE_RUN)/report.json
R13_TOP_DROP = TOP_DROP_DEF=$(R13_FINAL).def TOP_DROP_LANE_REPORT=$(R13_LANE_RUN)/report.json \
  TOP_DROP_POWER=$(R13_TOP_RUN)/power/instances.tsv TOP_DROP_LANE_LEF=$(R13_LANE_VIEWS_DIR)/$(1) \
  TOP_DROP_RESULTS=$(2) $(OPENROAD) -threads $(R13_CHECK_THREADS) -no_init -no_splash -exit scripts/top_drop.tcl

r13-check-top-drop:
	$(call r12_need,$(R13_TOP_DROP_INPUTS) $(R13_LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(R13_TOP_DROP_DIR)
	$(call R13_TOP_DROP,pli_lane.lef,$(R13_TOP_DROP_DIR)) > $(R13_TOP_DROP_DIR)/top_drop.log 2>&1; \
	  status=$$?; grep '^top_drop: ' $(R13_TOP_DROP_DIR)/top_drop.log; exit $$status

# The abstract with whole straps puts each lane's current at the middle of each strap, and must fail.
r13-check-top-drop-bad: CHECKS_DIR = $(R13_CHECKS_DIR)/checks
r13-check-top-drop-bad:
	$(call r12_need,$(R13_TOP_DROP_INPUTS) $(R13_LANE_VIEWS_DIR)/pli_lane.abstract.lef)
	$(call expect_failure,$@,$(call R13_TOP_DROP,pli_lane.abstract.lef,$(R13_TOP_DROP_DIR)/whole),"over the top's 1.5%")

# Four-state reset check on 1.3's sources, with lane 1.2's netlist at gate level
# The lane's modules are named by their patched paths, and the run's plusargs come from the
# patched run list. The lane's spare flops stay unknown for ever, since their clocks are tied, and
# drive nothing.
R13_FOUR_STATE_DIR := $(R13_CHECKS_DIR)/four_state
R13_RTL_FILES = $(R13_RTL) $(sort $(wildcard models/*.v))
R13_FOUR_STATE_BENCH = $(addprefix $(R13_SRC)/,$(BENCH_FILES))
R13_LANE_MODULES = $(R13_SRC)/rtl/pli_lane.sv $(filter $(R13_SRC)/rtl/pli_lane_% $(R13_SRC)/rtl/pli_sram_%,$(R13_RTL))
R13_FOUR_STATE_ARGS = $(shell awk '$$1 == "$(FOUR_STATE_RUN)" {$$1 = ""; print}' $(R13_SRC)/tb/runs.txt) +period_ns=$(PERIOD_NS)

r13-four-state: r13-four-state-rtl r13-four-state-gates

r13-four-state-rtl r13-four-state-gates: r13-four-state-%: $(R13_STAMP)
	$(call r12_need,$(R13_SRC)/tb/runs.txt $(R13_RTL_FILES) $(R13_FOUR_STATE_BENCH))
	test -n "$(strip $(R13_LANE_MODULES))"
	$(R13_SUBMAKE) FOUR_STATE_DIR=$(R13_FOUR_STATE_DIR) "RTL_FILES=$(R13_RTL_FILES)" "BENCH_FILES=$(R13_FOUR_STATE_BENCH)" \
	  "LANE_MODULES=$(R13_LANE_MODULES)" "FOUR_STATE_ARGS=$(R13_FOUR_STATE_ARGS)" \
	  FOUR_STATE_LANE_NETLIST=$(R13_LANE_NETLIST) four-state-$*

# Bad cases, each a copy of one patched file with a reset taken off
# $(call r13_four_state_bad,NAME,FILE,SED PROGRAM,REASONS)
R13_FOUR_STATE_BAD_DIR := $(R13_FOUR_STATE_DIR)/bad
R13_FOUR_STATE_MODELS = $(addprefix $(R13_FOUR_STATE_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

define r13_four_state_bad
	mkdir -p $(R13_FOUR_STATE_BAD_DIR)/$(1)
	sed $(3) $(R13_SRC)/rtl/$(2) > $(R13_FOUR_STATE_BAD_DIR)/$(1)/$(2)
	! cmp -s $(R13_SRC)/rtl/$(2) $(R13_FOUR_STATE_BAD_DIR)/$(1)/$(2) || { echo "$@: $(1): the edit found nothing to change"; exit 1; }
	rm -f $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.log $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.status
	@echo "four-state bad run $(1): $(R13_FOUR_STATE_ARGS)"
	timeout $(FOUR_STATE_TIMEOUT) $(call sim_run,rila_pli_tb,$(filter-out $(R13_SRC)/rtl/$(2),$(R13_RTL_FILES)) \
	  $(R13_FOUR_STATE_BAD_DIR)/$(1)/$(2) $(R13_FOUR_STATE_BENCH),$(R13_FOUR_STATE_MODELS),$(R13_FOUR_STATE_ARGS),\
	  $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.log); echo $$? > $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.status
	$(call expect_failure,$@-$(1),$(PYTHON) scripts/four_state.py verdict --log $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.log \
	  --status $(R13_FOUR_STATE_BAD_DIR)/$(1)/bad.status,$(4))
endef

# The result buffer's data bits, as in 1.0's bad case, and 1.1's count
r13-four-state-bad: CHECKS_DIR = $(R13_CHECKS_DIR)/checks
r13-four-state-bad: $(R13_STAMP)
	$(call r12_need,$(R13_SRC)/rtl/pli_result_arb.sv $(R13_SRC)/rtl/pli_ring_regs.sv $(R13_SRC)/tb/runs.txt $(R13_FOUR_STATE_BENCH))
	$(PYTHON) scripts/four_state.py models --out $(R13_FOUR_STATE_DIR)/kit_models
	$(call r13_four_state_bad,result_buffer,pli_result_arb.sv,'s/\.CLEAR_WIDTH(BEAT_BITS)/.CLEAR_WIDTH(0)/',\
	  'res_last is unknown' 'res_mask is unknown' 'res_slot is unknown')
	$(call r13_four_state_bad,queries_done,pli_ring_regs.sv,'/queries_done_q <= 16.h0000;/d',\
	  'ring_out is unknown' 'QUERIES_DONE reads 0. the host accepted')

# Floorplan of the top
R13_FLOORPLAN_DIR := $(R13_CHECKS_DIR)/floorplan_top

r13-check-floorplan-top:
	$(call r12_need,$(R13_FINAL).def $(R13_LANE_VIEWS_DIR)/pli_lane.lef)
	mkdir -p $(R13_FLOORPLAN_DIR)
	RESULTS=$(R13_FLOORPLAN_DIR) SDC_FILE=$(R13_TOP_SDC) LANE_VIEWS=$(R13_LANE_VIEWS_DIR) TOP_LAYOUT=$(R13_FINAL).def \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_top_floorplan.tcl > $(R13_FLOORPLAN_DIR)/check.log 2>&1; \
	  status=$$?; grep '^check_top_floorplan:' $(R13_FLOORPLAN_DIR)/check.log; exit $$status

# Memory paths, Vt mix and scan shift of lane 1.2
# The lane is unchanged, so these repeat 1.2's checks on the same files within 1.3's run.
r13-check-memory-paths:
	$(call r12_need,$(R13_LANE_NETLIST) $(R13_LANE_DEF))
	$(R13_SUBMAKE) check-memory-paths LANE_PLACED_NETLIST=$(R13_LANE_NETLIST) LANE_PLACED_DEF=$(R13_LANE_DEF)

r13-check-vt-lane:
	$(call r12_need,$(R13_LANE_DEF))
	$(R13_SUBMAKE) check-vt-lane LANE_PLACED_DEF=$(R13_LANE_DEF)

r13-scan-shift-lane:
	$(call r12_need,$(R13_LANE_NETLIST))
	$(R13_SUBMAKE) scan-shift-lane CHECKS_DIR=$(R13_CHECKS_DIR)/checks LANE_PLACED_NETLIST=$(R13_LANE_NETLIST)

# Counts of the top's scan shift against one flop without scan fewer, and one chain fewer
# The log is that of r13-scan-shift-top.
r13-scan-shift-plain-bad:
	$(R13_SUBMAKE) eco-scan-shift-plain-bad ECO_CHECKS_DIR=$(R13_CHECKS_DIR) ECO_SCAN_LOG=$(R13_SCAN_LOG)

# Vt mix of the top, alone and with its lanes
r13-check-vt-top:
	$(call r12_need,$(R13_FINAL).def $(R13_LANE_DEF))
	$(R13_SUBMAKE) check-vt-top TOP_PLACED_DEF=$(R13_FINAL).def LANE_PLACED_DEF=$(R13_LANE_DEF)

# Budget table from lane 1.2's sign-off run and the flat sessions of r13-flat-timing
r13-budget-table:
	$(call r12_need,$(R13_FLAT_DIR)/flat_timing.csv $(R13_LANE_RUN)/report.json)
	$(PYTHON) scripts/budget_table.py --lane $(R13_LANE_RUN) --lane-def $(R13_LANE_DEF) --flat $(R13_FLAT_DIR) --sdc $(LANE_SDC) \
	  --extra-sdc $(R12_LANE_SDC) $(addprefix --extra-sdc ,$(LANE_EXTRA_SDC)) --limits $(BUDGET_LIMITS) --flat-ports \
	  --out $(R13_CHECKS_DIR)/budgets_table.rst

# The lane's supply feeds against the top's landings
# The change in metal must leave every landing where the lane's sign-off sources put it. The
# abstract with whole straps must fail.
r13-lane-sources:
	$(call r12_need,$(R13_FINAL).def $(R13_LANE_VIEWS_DIR)/pli_lane.lef)
	$(PYTHON) scripts/lane_sources.py check --top-def $(R13_FINAL).def --lane-lef $(R13_LANE_VIEWS_DIR)/pli_lane.lef \
	  --toml signoff/pli_lane_r12.toml

r13-lane-sources-bad:
	$(call r12_need,$(R13_FINAL).def $(R13_LANE_VIEWS_DIR)/pli_lane.abstract.lef)
	mkdir -p $(R13_CHECKS_DIR)
	if $(PYTHON) scripts/lane_sources.py check --top-def $(R13_FINAL).def --lane-lef $(R13_LANE_VIEWS_DIR)/pli_lane.abstract.lef \
	    --toml signoff/pli_lane_r12.toml > $(R13_CHECKS_DIR)/lane_sources_bad.log 2>&1; then \
	  cat $(R13_CHECKS_DIR)/lane_sources_bad.log; echo "$@: the whole straps passed"; exit 1; fi
	grep 'FAIL pin VDD of .* has 11 shapes for 213 landings' $(R13_CHECKS_DIR)/lane_sources_bad.log

# Hand-off views of the 1.3 top
# These are 1.2's rules on 1.3's final top and lane 1.2: mode files from 1.2's constraints, and
# timing models from a func reading with scan_en timed, so the comparison must find 42 arcs,
# scan_en's to clk among them. The inputs are marked old, so that make never tries to rebuild them
# from another release's stages, and the views start afresh each time.
R13_HANDOFF_DIR ?= $(R13_DIR)/handoff
R13_HANDOFF_MODEL_SDC = $(R13_HANDOFF_DIR)/logs/rila_pli.model.sdc
R13_HANDOFF_INPUTS = $(addprefix $(R13_FINAL).,odb def v spef) $(R13_GDS) \
  $(addprefix $(R12_LANE_DIR)/pli_lane.,routed.odb routed.v routed.spef gds) \
  $(R13_LANE_VIEWS_DIR)/pli_lane.lef $(R13_LANE_VIEWS_DIR)/pli_lane.abstract.lef \
  $(foreach corner,$(LANE_CORNERS),$(R13_LANE_VIEWS_DIR)/pli_lane_$(corner).lib)
R13_HANDOFF_MAKE = $(R13_SUBMAKE) HANDOFF_DIR=$(R13_HANDOFF_DIR) HANDOFF_TOP=$(R13_FINAL) \
  HANDOFF_LANE=$(R12_LANE_DIR)/pli_lane.routed HANDOFF_TOP_GDS=$(R13_GDS) \
  HANDOFF_LANE_GDS=$(R12_LANE_DIR)/pli_lane.gds HANDOFF_LANE_VIEWS=$(R13_LANE_VIEWS_DIR) \
  HANDOFF_SDC=$(R13_TOP_SDC) HANDOFF_MODEL_SDC=$(R13_HANDOFF_MODEL_SDC) HANDOFF_REQUIRED=scan_en HANDOFF_PORT_ARCS=42 \
  "HANDOFF_VARIABLES=RESULTS=$(R13_FINAL_DIR) LANE_VIEWS=$(R13_LANE_VIEWS_DIR) HANDOFF_DIR=$(R13_HANDOFF_DIR) \
    HANDOFF_WORK=$(R13_HANDOFF_DIR)/logs HANDOFF_EXTRA_INPUTS='scan_en clk'" \
  LAYOUT_THREADS=$(R13_CHECK_THREADS) $(addprefix -o ,$(R13_HANDOFF_INPUTS) $(R13_HANDOFF_MODEL_SDC))

r13-handoff:
	$(call r12_need,$(R13_HANDOFF_INPUTS))
	rm -rf $(R13_HANDOFF_DIR)
	$(call r12_model_sdc,$(TOP_SDC),$(R13_TOP_SDC),$(R13_HANDOFF_MODEL_SDC))
	$(R13_HANDOFF_MAKE) handoff-1.0

# Bad cases of the comparison, on the views of r13-handoff
# The fast model against the slow paths must fail on all 42 arcs. A slow model written with
# scan_en held, as 1.1's constraints hold it, has neither its arcs nor its paths and must fail on it.
R13_HANDOFF_BAD = $(R13_HANDOFF_DIR)/logs/bad
R13_HELD_SDC = $(R13_HANDOFF_BAD)/rila_pli.held.sdc

r13-handoff-ports-bad: LAYOUT_THREADS = $(R13_CHECK_THREADS)
r13-handoff-ports-bad:
	$(call r12_need,$(R13_HANDOFF_INPUTS) $(R13_HANDOFF_DIR)/rila_pli_fast.lib $(R13_HANDOFF_DIR)/logs/ports_slow.rpt)
	$(R13_HANDOFF_MAKE) handoff-ports-bad
	mkdir -p $(R13_HANDOFF_BAD)
	echo "# Generated by eco/unmapped_error/checks.mk: $(TOP_SDC) without its set_driving_cell lines" > $(R13_HELD_SDC)
	grep -v '^ *set_driving_cell' $(TOP_SDC) >> $(R13_HELD_SDC)
	$(call layout,flow/rila_pli/handoff.tcl,$(R13_HANDOFF_BAD)/handoff_held.log,RESULTS=$(R13_FINAL_DIR) \
	  LANE_VIEWS=$(R13_LANE_VIEWS_DIR) HANDOFF_DIR=$(R13_HANDOFF_BAD) HANDOFF_WORK=$(R13_HANDOFF_BAD) \
	  HANDOFF_EXTRA_INPUTS='scan_en clk' SDC_FILE=$(R13_HELD_SDC) HANDOFF_VIEW=slow)
	$(PYTHON) scripts/handoff_ports.py --lib $(R13_HANDOFF_BAD)/rila_pli_slow.lib --report $(R13_HANDOFF_BAD)/ports_slow.rpt \
	  --load '$(HANDOFF_PORT_LOAD)' $(HANDOFF_DERATES) --require scan_en > $(R13_HANDOFF_BAD)/ports_held.log 2>&1; \
	  status=$$?; grep '^handoff_ports: ' $(R13_HANDOFF_BAD)/ports_held.log; \
	  test $$status -eq 1 || { echo "$@: wanted a FAIL (exit 1) from the views with scan_en held, got exit $$status"; exit 1; }
	for check in setup hold; do \
	  grep -q "^handoff_ports: FAIL required port scan_en has no compared $$check arc" $(R13_HANDOFF_BAD)/ports_held.log \
	    || { echo "$@: the views with scan_en held did not fail on its $$check arc"; exit 1; }; \
	done
	echo "$@: both bad cases failed"

# Early constraint checks of 1.3 on its synthesis, with the lane views that the test command builds
early-top-r13: $(R13_SYNTH) $(LANE_VIEWS)
	$(SIGNOFF) run signoff/$(R13_NAME).toml --early $(R13_SYNTH) -D lane=$(LANE_DIR) --out $(SIGNOFF_CI_DIR)/$(R13_NAME)_early

# Steps for the sign-off command
# The list of used spares comes first, because the spare checks and the map read it. The budget
# table reads the flat sessions, and the ports' bad case the views of handoff.
R13_SIGNOFF_STEPS = \
  "r13-difference=$(R13_SUBMAKE) r13-difference" \
  "r13-difference-bad=$(R13_SUBMAKE) r13-difference-bad" \
  "r13-masks=$(R13_SUBMAKE) r13-masks" \
  "r13-masks-bad=$(R13_SUBMAKE) r13-masks-bad" \
  "r13-used-spares=$(R13_SUBMAKE) r13-used-spares" \
  "r13-lane-sources=$(R13_SUBMAKE) r13-lane-sources" \
  "r13-lane-sources-bad=$(R13_SUBMAKE) r13-lane-sources-bad" \
  "spares-spread-lane=$(R13_SUBMAKE) spares-spread-lane SPREAD_OUT=$(R13_CHECKS_DIR)/spread" \
  "r13-spread-top=$(R13_SUBMAKE) r13-spread-top" \
  "r13-spare-map=$(R13_SUBMAKE) r13-spare-map" \
  "r13-spares-checks-bad=$(R13_SUBMAKE) r13-spares-checks-bad" \
  "r13-flat-timing=$(R13_SUBMAKE) r13-flat-timing" \
  "r13-flat-timing-bad=$(R13_SUBMAKE) r13-flat-timing-bad" \
  "r13-check-ir-sum=$(R13_SUBMAKE) r13-check-ir-sum" \
  "r13-check-top-drop=$(R13_SUBMAKE) r13-check-top-drop" \
  "r13-check-top-drop-bad=$(R13_SUBMAKE) r13-check-top-drop-bad" \
  "r13-four-state=$(R13_SUBMAKE) -k r13-four-state" \
  "r13-four-state-bad=$(R13_SUBMAKE) r13-four-state-bad" \
  "r13-check-floorplan-top=$(R13_SUBMAKE) r13-check-floorplan-top" \
  "r13-check-memory-paths=$(R13_SUBMAKE) r13-check-memory-paths" \
  "r13-check-vt-lane=$(R13_SUBMAKE) r13-check-vt-lane" \
  "r13-check-vt-top=$(R13_SUBMAKE) r13-check-vt-top" \
  "r13-scan-shift-lane=$(R13_SUBMAKE) r13-scan-shift-lane" \
  "r13-scan-shift-top=$(R13_SUBMAKE) r13-scan-shift-top" \
  "r13-scan-shift-plain-bad=$(R13_SUBMAKE) r13-scan-shift-plain-bad" \
  "r13-budget-table=$(R13_SUBMAKE) r13-budget-table" \
  "r13-cell-breakdown=$(R13_SUBMAKE) r13-cell-breakdown" \
  "r13-probes=$(R13_SUBMAKE) r13-probes" \
  "handoff=$(R13_SUBMAKE) handoff-1.3" \
  "r13-handoff-ports-bad=$(R13_SUBMAKE) r13-handoff-ports-bad"

r13-checks:
	scripts/ci_steps.sh $(R13_SIGNOFF_STEPS)

.DEFAULT_GOAL := $(R13_CHECKS_SAVED_GOAL)
