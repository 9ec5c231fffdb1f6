# Checks of targets that sign-off does not measure

# The simulator's variables come from the tools include
include tools/sim.mk

# keep the including makefile's default goal
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

PYTHON ?= python3

CHECKS_DIR ?= build/checks
CHECK_CASES := tests/cases
LANE_LEF_VIEW ?= $(LANE_DIR)/views/pli_lane.lef
TOP_PLACED_DEF ?= $(TOP_DIR)/rila_pli.placed.def
TOP_PLACED_NETLIST ?= $(TOP_DIR)/rila_pli.placed.v
MACRO_MODELS := $(sort $(wildcard models/*.v))
KIT_CELL_MODELS := $(addprefix $(CHECKS_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

.PHONY: check-memory-paths check-memory-paths-bad-bist check-memory-paths-bad-split check-vt-lane check-vt-top scan-shift-lane scan-shift-top \
        check-memory-paths-bad check-vt-bad scan-shift-bad scan-shift-bad-crossed scan-shift-bad-held

# Pass only when the check reports a missed target (exit 1) with every expected reason
# $(call expect_failure,NAME,COMMAND,REASONS)
expect_failure = mkdir -p $(CHECKS_DIR); $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; \
  test $$status -eq 1 || { echo "$(1): wanted a FAIL (exit 1), got exit $$status"; exit 1; }; \
  for reason in $(3); do \
    grep -q -e "FAIL.*$$reason" $(CHECKS_DIR)/$(1).log || { echo "$(1): no FAIL line names '$$reason'"; exit 1; }; \
  done; \
  echo "$(1): the check failed as it must"

# $(call scan_shift,NAME,NETLIST,OPTIONS,BLOCK NETLISTS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(2) --models $(CHECKS_DIR)/kit_models --out $(CHECKS_DIR)/$(1) --spares '$(SPARE_CELLS)' $(3)
	rm -f $(CHECKS_DIR)/$(1)/sim.log
	$(call sim_run,scan_shift_tb,$(CHECKS_DIR)/$(1)/scan_shift_tb.sv $(2) $(4) $(MACRO_MODELS),$(KIT_CELL_MODELS),,$(CHECKS_DIR)/$(1)/sim.log) || true
	$(PYTHON) scripts/scan_shift.py verdict --out $(CHECKS_DIR)/$(1) --log $(CHECKS_DIR)/$(1)/sim.log
endef

# Memory paths of the placed lane
check-memory-paths:
	$(PYTHON) scripts/memory_paths.py --netlist $(LANE_PLACED_NETLIST) --def $(LANE_PLACED_DEF) --macros 3

check-memory-paths-bad:
	$(call expect_failure,$@,$(PYTHON) scripts/memory_paths.py --macros 3 \
	  --netlist $(CHECK_CASES)/memory_paths/pli_lane.placed.v --def $(CHECK_CASES)/memory_paths/pli_lane.placed.def,\
	  'stand between the read pins.*u_gate' 'rd_out\[2\] to u_skip_table.rdata_q\[2\]' 'worst 2 at addr_in\[1\]')

# A BIST cell on the read data must fail, beside correct enables
check-memory-paths-bad-bist:
	$(call expect_failure,$@,$(PYTHON) scripts/memory_paths.py --macros 3 \
	  --netlist $(CHECK_CASES)/memory_paths/bist_read.v --def $(CHECK_CASES)/memory_paths/bist_read.def,\
	  'u_skip_table.u_macro: 2 cells stand between the read pins.*u_bist1' 'stand between the read pins.*u_bist_hold2' 'rdata_out\[0\] to u_buf_hi.rdata_q\[0\]' 'rdata_out\[1\] reaches more than registers')

# A read-enable select split into two cells, its clock gate's enable included, must fail
check-memory-paths-bad-split:
	$(call expect_failure,$@,$(PYTHON) scripts/memory_paths.py --macros 3 \
	  --netlist $(CHECK_CASES)/memory_paths/split_enable.v --def $(CHECK_CASES)/memory_paths/split_enable.def,\
	  'u_buf_lo.u_macro: 2 input pins see more than 1 BIST mux level')

# Threshold-voltage mix
check-vt-lane:
	$(PYTHON) scripts/vt_share.py $(LANE_PLACED_DEF)

# The top is counted alone and with its eight lanes, from its placement or else its synthesis
check-vt-top: $(if $(wildcard $(TOP_PLACED_DEF)),,$(TOP_SYNTH))
	$(PYTHON) scripts/vt_share.py $(if $(wildcard $(TOP_PLACED_DEF)),$(TOP_PLACED_DEF),$(TOP_SYNTH)) \
	  --block pli_lane=$(LANE_PLACED_DEF)

check-vt-bad:
	$(call expect_failure,$@-share,$(PYTHON) scripts/vt_share.py $(CHECK_CASES)/vt_share/slvt_heavy.v,'SLVT share 60.00%')
	$(call expect_failure,$@-flavour,$(PYTHON) scripts/vt_share.py $(CHECK_CASES)/vt_share/rvt_cell.def,'1 cells of flavour R')

# Scan shift through every chain
scan-shift-lane:
	$(call scan_shift,scan_lane,$(LANE_PLACED_NETLIST))

scan-shift-top:
	$(call scan_shift,scan_top,$(TOP_PLACED_NETLIST),--lef $(LANE_LEF_VIEW) --block pli_lane=$(LANE_PLACED_NETLIST),$(LANE_PLACED_NETLIST))

# Crossed chains must be found in the netlist and in the simulation, and a held flop by the simulation
SCAN_CASES := crossed held

scan-shift-bad: $(addprefix scan-shift-bad-,$(SCAN_CASES))

scan-shift-bad-crossed: REASONS = 'scan_out\[0\] is fed from scan_in\[1\]' 'scan_out\[0\] repeats scan_in\[1\]'
scan-shift-bad-held: REASONS = 'scan_out\[1\] repeats no scan input'

$(addprefix scan-shift-bad-,$(SCAN_CASES)): scan-shift-bad-%:
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_CASES)/scan_shift/$*.v \
	  --models $(CHECKS_DIR)/kit_models --out $(CHECKS_DIR)/scan_bad_$* --spares '$(SPARE_CELLS)'
	rm -f $(CHECKS_DIR)/scan_bad_$*/sim.log
	$(call sim_run,scan_shift_tb,$(CHECKS_DIR)/scan_bad_$*/scan_shift_tb.sv $(CHECK_CASES)/scan_shift/$*.v,$(KIT_CELL_MODELS),,$(CHECKS_DIR)/scan_bad_$*/sim.log) || true
	$(call expect_failure,$@,$(PYTHON) scripts/scan_shift.py verdict --out $(CHECKS_DIR)/scan_bad_$* \
	  --log $(CHECKS_DIR)/scan_bad_$*/sim.log,$(REASONS))

.DEFAULT_GOAL := $(CHECKS_SAVED_GOAL)
