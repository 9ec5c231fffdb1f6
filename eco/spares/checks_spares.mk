# Own checks of the spare islands

SPARES_CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3
R12_LANE_DIR ?= build/pli_lane_r12
R12_TOP_DIR ?= build/rila_pli_r12

# Leaf instance names of the spare cells, which the scan and floorplan checks exempt
SPARE_CELLS ?= spare_*

SPARES_CHECKS_DIR ?= build/spares_checks
SPARES_CASES := tests/cases/spares
SPARES_KIT_MODELS := $(addprefix $(SPARES_CHECKS_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

.PHONY: spares-scan-shift-bad spares-floorplan-bad spares-breakdown-bad spares-spread spares-spread-lane \
        spares-spread-top spares-spread-bad spares-map spares-checks-bad

spares-checks-bad: spares-scan-shift-bad spares-floorplan-bad spares-breakdown-bad spares-spread-bad

# The bad cases log where expect_failure puts them
spares-scan-shift-bad spares-floorplan-bad spares-breakdown-bad spares-spread-bad: CHECKS_DIR = $(SPARES_CHECKS_DIR)

# Scan shift
# The cases are named for spare_*, so they take that pattern whatever SPARE_CELLS holds. A reason
# of expect_failure cannot hold a comma, so a dot stands in for one.
# $(call spares_scan_case,NAME)
define spares_scan_case
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(SPARES_CASES)/scan_$(1).v --models $(SPARES_CHECKS_DIR)/kit_models \
	  --out $(SPARES_CHECKS_DIR)/scan_$(1) --spares 'spare_*'
	rm -f $(SPARES_CHECKS_DIR)/scan_$(1)/sim.log
	$(call sim_run,scan_shift_tb,$(SPARES_CHECKS_DIR)/scan_$(1)/scan_shift_tb.sv $(SPARES_CASES)/scan_$(1).v,$(SPARES_KIT_MODELS),,$(SPARES_CHECKS_DIR)/scan_$(1)/sim.log) || true
endef

spares-scan-shift-bad:
	$(call spares_scan_case,good)
	$(PYTHON) scripts/scan_shift.py verdict --out $(SPARES_CHECKS_DIR)/scan_good --log $(SPARES_CHECKS_DIR)/scan_good/sim.log \
	  > $(SPARES_CHECKS_DIR)/scan_good.log 2>&1; status=$$?; cat $(SPARES_CHECKS_DIR)/scan_good.log; test $$status -eq 0 \
	  && grep -q 'spares: 3 cells match spare_\* and are exempt: 1 flops, 1 ties, 1 logic$$' $(SPARES_CHECKS_DIR)/scan_good.log \
	  || { echo "$@: the good case must pass with its island exempt"; exit 1; }
	$(call spares_scan_case,bad)
	$(call expect_failure,$@,$(PYTHON) scripts/scan_shift.py verdict --out $(SPARES_CHECKS_DIR)/scan_bad \
	  --log $(SPARES_CHECKS_DIR)/scan_bad/sim.log,\
	  'spare_count_reg matches spare_\* but is not a spare: input CLK is on net clk' \
	  'spare_i00_nor2_0 matches spare_\* but is not a spare: output Y drives orphan_q_reg D' \
	  '2 scan flops lie on no chain: orphan_q_reg. spare_count_reg$$')

# Scan chain item of the floorplan check
# Only the scan chain item is held to account, because the small lane fails utilization.
SPARES_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --setup flow/pli_lane/setup.tcl --def $(SPARES_CASES)/floorplan_$(1).def

spares-floorplan-bad:
	mkdir -p $(SPARES_CHECKS_DIR)
	$(call SPARES_FLOORPLAN,good) --spares 'spare_*' > $(SPARES_CHECKS_DIR)/floorplan_good.log 2>&1; \
	  cat $(SPARES_CHECKS_DIR)/floorplan_good.log; \
	  grep -q '^PASS scan chains: 8 chains of 1 to 1 flops' $(SPARES_CHECKS_DIR)/floorplan_good.log \
	  && grep -q 'spares: 3 cells match spare_\* and are exempt: 1 flops, 1 ties, 1 logic$$' $(SPARES_CHECKS_DIR)/floorplan_good.log \
	  || { echo "$@: the good case's scan chains must pass with its island exempt"; exit 1; }
	$(call expect_failure,$@-unnamed,$(call SPARES_FLOORPLAN,good),\
	  'scan chains: .* 1 scan flops and 0 plain flops outside them (spare_i00_sdfh_0)')
	$(call expect_failure,$@,$(call SPARES_FLOORPLAN,bad) --spares 'spare_*',\
	  'scan chains: .* 2 scan flops and 0 plain flops outside them (orphan_q_reg. spare_count_reg)' \
	  'spare_count_reg matches spare_\* but is not a spare: pin CLK is on net clk' \
	  'spare_i00_nor2_0 matches spare_\* but is not a spare: pin Y is on net spare_leak with orphan_q_reg D')

# Cell breakdown
spares-breakdown-bad:
	mkdir -p $(SPARES_CHECKS_DIR)
	$(PYTHON) scripts/cell_breakdown.py --def $(SPARES_CASES)/breakdown_good.def --synth $(CHECK_CASES)/cell_breakdown/top.synth.v \
	  --out $(SPARES_CHECKS_DIR)/cells_good.rst --spares 'spare_*' > $(SPARES_CHECKS_DIR)/breakdown_good.log 2>&1; \
	  status=$$?; cat $(SPARES_CHECKS_DIR)/breakdown_good.log; test $$status -eq 0 || exit 1
	for row in 'Spare cells:3' 'Spare tie cells:2' 'Tie cells split by load:1'; do \
	  grep -A2 -x "   \* - $${row%:*}" $(SPARES_CHECKS_DIR)/cells_good.rst | tail -n 1 | grep -qx "     - $${row##*:}" \
	    || { echo "$@: the table has no row '$${row%:*}' of $${row##*:} cells"; exit 1; }; \
	done
	$(call expect_failure,$@,$(PYTHON) scripts/cell_breakdown.py --def $(SPARES_CASES)/breakdown_bad.def \
	  --synth $(CHECK_CASES)/cell_breakdown/top.synth.v --out $(SPARES_CHECKS_DIR)/cells_bad.rst --spares 'spare_*',\
	  'unclassified cell eco_patch12 (BUFx2_ASAP7_75t_L)' 'unclassified cell spare_i00_dff_0 (DFFHQNx1_ASAP7_75t_L)' \
	  '2 cells fall into no class')

# Spread of the islands over one level
# The top's lanes are blocks, so SPREAD_LEFS must hold the lane's LEF there.
SPREAD_DEF ?= $(R12_LANE_DIR)/pli_lane.routed.def
SPREAD_LEFS ?=
SPREAD_OUT ?= $(SPARES_CHECKS_DIR)/spread
SPREAD_RADIUS ?= 40
SPREAD_SHARE ?= 1.5 2.0
SPREAD_LOG = $(SPREAD_OUT)/$(notdir $(basename $(SPREAD_DEF))).spread.log

spares-spread:
	mkdir -p $(SPREAD_OUT)
	$(PYTHON) eco/spares/spread.py --def $(SPREAD_DEF) $(addprefix --lef ,$(SPREAD_LEFS)) --spares '$(SPARE_CELLS)' \
	  --radius $(SPREAD_RADIUS) --share $(SPREAD_SHARE) > $(SPREAD_LOG) 2>&1; status=$$?; cat $(SPREAD_LOG); exit $$status

spares-spread-lane:
	$(MAKE) --no-print-directory spares-spread SPREAD_DEF=$(R12_LANE_DIR)/pli_lane.routed.def SPREAD_LEFS=

spares-spread-top:
	$(MAKE) --no-print-directory spares-spread SPREAD_DEF=$(R12_TOP_DIR)/rila_pli.final.def \
	  SPREAD_LEFS=$(R12_LANE_DIR)/views/pli_lane.lef

# An island gone and an island short of a cell must fail, beside a whole set that passes, and a
# missing DEF must stop the check
SPREAD_CASES = $(SPARES_CHECKS_DIR)/cases

spares-spread-bad:
	$(PYTHON) $(SPARES_CASES)/make_spread_cases.py --out $(SPREAD_CASES)
	$(PYTHON) eco/spares/spread.py --def $(SPREAD_CASES)/spread_good.def
	$(call expect_failure,$@-gone,$(PYTHON) eco/spares/spread.py --def $(SPREAD_CASES)/spread_gone.def,\
	  '160 logic cells lie beyond 40 um of every whole island; worst u_logic_0_120 at 48.52 um')
	$(call expect_failure,$@-partial,$(PYTHON) eco/spares/spread.py --def $(SPREAD_CASES)/spread_partial.def,\
	  'island i03 is not whole: lacks NAND2x1_ASAP7_75t_L x1')
	$(PYTHON) eco/spares/spread.py --def $(SPREAD_CASES)/no_such.def > $(SPARES_CHECKS_DIR)/spread_missing.log 2>&1; \
	  status=$$?; cat $(SPARES_CHECKS_DIR)/spread_missing.log; \
	  test $$status -eq 2 || { echo "$@: a missing DEF gave exit $$status, not 2"; exit 1; }

# Map of the islands of one level
# For the top, the lane's islands go in a table of their own, in the lane's coordinates.
SPARES_MAP_DEF ?= $(R12_TOP_DIR)/rila_pli.final.def
SPARES_MAP_LEVEL ?= rila_pli
SPARES_MAP_LEFS ?= $(R12_LANE_DIR)/views/pli_lane.lef
SPARES_MAP_LANE_DEF ?= $(R12_LANE_DIR)/pli_lane.routed.def
SPARES_MAP_OUT ?= $(SPARES_CHECKS_DIR)/map

spares-map:
	$(PYTHON) eco/spares/spare_map.py --def $(SPARES_MAP_DEF) --level $(SPARES_MAP_LEVEL) $(addprefix --lef ,$(SPARES_MAP_LEFS)) \
	  $(addprefix --lane-def ,$(SPARES_MAP_LANE_DEF)) --spares '$(SPARE_CELLS)' --out $(SPARES_MAP_OUT)

.DEFAULT_GOAL := $(SPARES_CHECKS_SAVED_GOAL)
