# Generated tables of the plan

DOCS_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

FLAT_DIR ?= build/flat
BUDGET_LANE_DIR ?= build/signoff/pli_lane
BUDGET_SDC ?= constraints/pli_lane.sdc
BUDGET_LIMITS ?= signoff/pli_lane.limits.toml
# The flat sessions' lane_ports.tsv is a required report; set empty to leave the flat column out
BUDGET_FLAT_PORTS ?= 1
CELLS_DEF ?= build/rila_pli/rila_pli.final.def
CELLS_SYNTH ?= build/rila_pli/rila_pli.synth.v
DOCS_CASES := tests/cases
DOCS_CASE_DIR ?= build/docs_cases

BUDGET_ARGS = --lane $(BUDGET_LANE_DIR) --flat $(FLAT_DIR) --sdc $(BUDGET_SDC) --limits $(BUDGET_LIMITS) \
  $(if $(filter 1,$(BUDGET_FLAT_PORTS)),--flat-ports)

.PHONY: budget-table budget-table-bad cell-breakdown cell-breakdown-bad

# Pass only when the generator stops (exit 1) with every expected reason on a FAIL line
# $(call docs_fails,NAME,COMMAND,REASONS)
define docs_fails
	mkdir -p $(DOCS_CASE_DIR)
	$(2) > $(DOCS_CASE_DIR)/$(1).log 2>&1; status=$$?; cat $(DOCS_CASE_DIR)/$(1).log; \
	  test $$status -eq 1 || { echo "$(1): wanted a FAIL (exit 1), got exit $$status"; exit 1; }; \
	  for reason in $(3); do \
	    grep -q -e "^[a-z_]*: FAIL.*$$reason" $(DOCS_CASE_DIR)/$(1).log || { echo "$(1): no FAIL line names '$$reason'"; exit 1; }; \
	  done
	test ! -e $(DOCS_CASE_DIR)/$(1).rst
	echo "$(1): the generator failed as it must"
endef

# Lane port budgets
budget-table:
	$(PYTHON) scripts/budget_table.py $(BUDGET_ARGS) --out doc/budgets_table.rst

# The good inputs must pass first, so that each bad case fails for its own fault alone.
# The unparsed case's sessions hold figures only, so it leaves the lane pins out.
budget-table-bad:
	mkdir -p $(DOCS_CASE_DIR)
	$(PYTHON) scripts/budget_table.py $(BUDGET_ARGS) --out $(DOCS_CASE_DIR)/budget_good.rst
	rm -f $(DOCS_CASE_DIR)/budget_*_bad.rst
	$(call docs_fails,budget_missing_bad,$(PYTHON) scripts/budget_table.py $(BUDGET_ARGS) \
	  --lane $(DOCS_CASES)/budget_table/lane_missing --out $(DOCS_CASE_DIR)/budget_missing_bad.rst,\
	  'missing report .*lane_missing/timing/func/SS/sta.tsv')
	$(call docs_fails,budget_ghost_bad,$(PYTHON) scripts/budget_table.py $(BUDGET_ARGS) \
	  --sdc $(DOCS_CASES)/budget_table/ghost_group.sdc --out $(DOCS_CASE_DIR)/budget_ghost_bad.rst,\
	  "group 'Stop bus'.*pattern stop_\* matches no port")
	$(call docs_fails,budget_unparsed_bad,$(PYTHON) scripts/budget_table.py $(filter-out --flat-ports,$(BUDGET_ARGS)) \
	  --flat $(DOCS_CASES)/budget_table/flat_unparsed --out $(DOCS_CASE_DIR)/budget_unparsed_bad.rst,\
	  'unparsed line at .*flat_unparsed/shift_fast/figures.txt:8')

# Cells of the final top
cell-breakdown:
	$(PYTHON) scripts/cell_breakdown.py --def $(CELLS_DEF) --synth $(CELLS_SYNTH) --out doc/cells_table.rst

cell-breakdown-bad:
	mkdir -p $(DOCS_CASE_DIR)
	$(PYTHON) scripts/cell_breakdown.py --def $(DOCS_CASES)/cell_breakdown/good.def \
	  --synth $(DOCS_CASES)/cell_breakdown/top.synth.v --out $(DOCS_CASE_DIR)/cells_good.rst
	rm -f $(DOCS_CASE_DIR)/cells_unknown_bad.rst
	$(call docs_fails,cells_unknown_bad,$(PYTHON) scripts/cell_breakdown.py --def $(DOCS_CASES)/cell_breakdown/unknown_prefix.def \
	  --synth $(DOCS_CASES)/cell_breakdown/top.synth.v --out $(DOCS_CASE_DIR)/cells_unknown_bad.rst,\
	  'unclassified cell eco_patch12 (BUFx2_ASAP7_75t_L)' '1 cells fall into no class')

.DEFAULT_GOAL := $(DOCS_SAVED_GOAL)
