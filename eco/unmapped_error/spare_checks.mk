# Spares in use on release 1.3's top, and 1.2's spare checks with their list

R13_SPARES_SAVED_GOAL := $(.DEFAULT_GOAL)

R13_FINAL ?= $(R13_DIR)/rila_pli.final
R13_USED_SPARES ?= $(R13_DIR)/used_spares.txt
R13_SPARES_DIR ?= build/r13_spares
R13_SPARES_CASES := tests/cases/r13_spares
R13_SPARES_LANE_LEF := $(R12_LANE_VIEWS_DIR)/pli_lane.lef
R13_SPARES_MODELS := $(addprefix $(R13_SPARES_DIR)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

# A metal-only change keeps every cell name, so the top's cells still match 1.0's synthesis
R13_BREAKDOWN_SYNTH ?= $(TOP_SYNTH)

# The hand-off passes SPARES_MAP_OUT, as it does for 1.2's map
R13_SPARE_MAP_OUT ?= $(if $(filter command line,$(origin SPARES_MAP_OUT)),$(SPARES_MAP_OUT),$(R13_SPARES_DIR)/map)

.PHONY: r13-used-spares r13-spare-map r13-spread-top r13-scan-shift-top r13-cell-breakdown r13-spares-checks-bad \
        r13-used-spares-bad r13-scan-shift-spares-bad r13-floorplan-spares-bad r13-spread-spares-bad \
        r13-map-spares-bad r13-breakdown-spares-bad

# List of the spares in use, from the final netlist and DEF, which must agree
r13-used-spares:
	$(call r12_need,$(R13_FINAL).v $(R13_FINAL).def $(R13_SPARES_LANE_LEF))
	$(PYTHON) $(R13_HOME)/used_spares.py --netlist $(R13_FINAL).v --def $(R13_FINAL).def --lef $(R13_SPARES_LANE_LEF) \
	  --spares '$(SPARE_CELLS)' --out $(R13_USED_SPARES)

# Map of 1.3's top with the list, and lane 1.2's map as it was
r13-spare-map:
	$(call r12_need,$(R13_FINAL).def $(R13_SPARES_LANE_LEF) $(R12_LANE_DEF) $(R13_USED_SPARES))
	$(PYTHON) eco/spares/spare_map.py --def $(R13_FINAL).def --level rila_pli --lef $(R13_SPARES_LANE_LEF) \
	  --lane-def $(R12_LANE_DEF) --spares '$(SPARE_CELLS)' --working $(R13_USED_SPARES) --out $(R13_SPARE_MAP_OUT)

# Spread of the top's islands, measured from whole islands only
# The islands that gave spares to 1.3 are no longer whole, so 1.2's bounds on the spread are given
# as figures here, and the check fails only where it cannot measure them.
r13-spread-top:
	$(call r12_need,$(R13_FINAL).def $(R13_SPARES_LANE_LEF) $(R13_USED_SPARES))
	mkdir -p $(R13_SPARES_DIR)
	$(PYTHON) eco/spares/spread.py --def $(R13_FINAL).def --lef $(R13_SPARES_LANE_LEF) --spares '$(SPARE_CELLS)' \
	  --radius $(SPREAD_RADIUS) --share $(SPREAD_SHARE) --working $(R13_USED_SPARES) --figures > $(R13_SPARES_DIR)/spread_top.log 2>&1; \
	  status=$$?; cat $(R13_SPARES_DIR)/spread_top.log; exit $$status

# Scan shift through the top's 8 chains and the lanes' 64, the spares in use checked as logic
R13_SCAN_DIR := $(R13_SPARES_DIR)/scan_top
R13_SCAN_LOG := $(R13_SPARES_DIR)/scan_shift_top.log

r13-scan-shift-top:
	$(call r12_need,$(R13_FINAL).v $(R12_LANE_NETLIST) $(R13_SPARES_LANE_LEF) $(R13_USED_SPARES))
	mkdir -p $(R13_SCAN_DIR)
	rm -f $(R13_SCAN_DIR)/sim.log
	{ $(PYTHON) scripts/scan_shift.py prepare --netlist $(R13_FINAL).v --models $(R13_SPARES_DIR)/kit_models --out $(R13_SCAN_DIR) \
	    --spares '$(SPARE_CELLS)' --working $(R13_USED_SPARES) --lef $(R13_SPARES_LANE_LEF) --block pli_lane=$(R12_LANE_NETLIST) \
	  && { $(call sim_run,scan_shift_tb,$(R13_SCAN_DIR)/scan_shift_tb.sv $(R13_FINAL).v $(R12_LANE_NETLIST) $(MACRO_MODELS),$(R13_SPARES_MODELS),,$(R13_SCAN_DIR)/sim.log) || true; } \
	  && $(PYTHON) scripts/scan_shift.py verdict --out $(R13_SCAN_DIR) --log $(R13_SCAN_DIR)/sim.log; } > $(R13_SCAN_LOG) 2>&1; \
	  status=$$?; grep -v '^scan_shift: scan_in\[' $(R13_SCAN_LOG) | tail -n 12; exit $$status
	$(call eco_scan_counts,$(R13_SCAN_LOG),$(ECO_SCAN_CHAINS),$(ECO_PLAIN_FLOPS))

# Cell breakdown of the top, the spares in use in a class of their own
r13-cell-breakdown:
	$(call r12_need,$(R13_FINAL).def $(R13_BREAKDOWN_SYNTH) $(R13_USED_SPARES))
	mkdir -p $(R13_SPARES_DIR)
	$(PYTHON) scripts/cell_breakdown.py --def $(R13_FINAL).def --synth $(R13_BREAKDOWN_SYNTH) --spares '$(SPARE_CELLS)' \
	  --working $(R13_USED_SPARES) --out $(R13_SPARES_DIR)/cells_table.rst

# Bad cases
# The cases are named for spare_*, so they take that pattern whatever SPARE_CELLS holds. A reason
# of expect_failure cannot hold a comma, so a dot stands in for one.
R13_SPARES_WORK := $(R13_SPARES_DIR)/cases

r13-spares-checks-bad: r13-used-spares-bad r13-scan-shift-spares-bad r13-floorplan-spares-bad r13-spread-spares-bad \
                       r13-map-spares-bad r13-breakdown-spares-bad

r13-used-spares-bad r13-scan-shift-spares-bad r13-floorplan-spares-bad r13-spread-spares-bad r13-map-spares-bad \
r13-breakdown-spares-bad: CHECKS_DIR = $(R13_SPARES_WORK)

# The list from the netlist, from the DEF and from both, which must name the same three cells
R13_USED_CASE = $(PYTHON) $(R13_HOME)/used_spares.py --spares 'spare_*' --target 'make r13-used-spares-bad' \
  --out $(R13_SPARES_WORK)/$(1).txt $(2)
R13_USED_NAMES := spare_i00_inv_x1_0 spare_i00_nand2_0 spare_i00_tie_0

r13-used-spares-bad:
	mkdir -p $(R13_SPARES_WORK)
	for case in netlist:--netlist=$(R13_SPARES_CASES)/scan_used.v def:--def=$(R13_SPARES_CASES)/floorplan_used.def \
	    both:--netlist=$(R13_SPARES_CASES)/scan_used.v:--def=$(R13_SPARES_CASES)/floorplan_used.def; do \
	  name=$${case%%:*}; \
	  $(call R13_USED_CASE,used_$$name,$$(echo $${case#*:} | tr ':=' '  ')) || exit 1; \
	  names=$$(grep -v '^#' $(R13_SPARES_WORK)/used_$$name.txt | cut -d' ' -f1 | sort | tr '\n' ' '); \
	  test "$$names" = "$(R13_USED_NAMES) " || { echo "$@: the list from $$name names '$$names'"; exit 1; }; \
	  echo "$@: the list from $$name names $(R13_USED_NAMES)"; \
	done
	$(call expect_failure,$@-apart,$(call R13_USED_CASE,used_apart,--netlist $(R13_SPARES_CASES)/scan_used.v \
	  --def tests/cases/spares/floorplan_good.def),\
	  'spare_i00_nand2_0 is used in the netlist alone' 'spare_i00_tie_0 is used in the netlist alone')
	test ! -e $(R13_SPARES_WORK)/used_apart.txt || { echo "$@: a list was written although the sources disagree"; exit 1; }
	sed 's/\.B(spare_i00_one), //' $(R13_SPARES_CASES)/scan_used.v > $(R13_SPARES_WORK)/scan_open.v
	! cmp -s $(R13_SPARES_CASES)/scan_used.v $(R13_SPARES_WORK)/scan_open.v || { echo "$@: the edit found nothing to change"; exit 1; }
	$(call expect_failure,$@-open,$(call R13_USED_CASE,used_open,--netlist $(R13_SPARES_WORK)/scan_open.v),\
	  'spare_i00_nand2_0 (NAND2x1_ASAP7_75t_L): input B is open')
	sed 's/spare_i00_tie_1 /spare_i01_tie_1 /' $(R13_SPARES_CASES)/scan_used.v > $(R13_SPARES_WORK)/scan_cross.v
	! cmp -s $(R13_SPARES_CASES)/scan_used.v $(R13_SPARES_WORK)/scan_cross.v || { echo "$@: the edit found nothing to change"; exit 1; }
	$(call R13_USED_CASE,used_cross,--netlist $(R13_SPARES_WORK)/scan_cross.v)
	names=$$(grep -v '^#' $(R13_SPARES_WORK)/used_cross.txt | cut -d' ' -f1 | sort | tr '\n' ' '); \
	  test "$$names" = "spare_i00_inv_x1_0 spare_i00_nand2_0 spare_i00_sdfh_0 spare_i00_tie_0 spare_i01_tie_1 " \
	  || { echo "$@: a flop on another island's tie must be in use with that tie, not '$$names'"; exit 1; }
	echo "$@: a flop on another island's tie is in use with that tie"

# Scan shift: the case with its generated list passes, and without a list, with a short one and
# with a stale one it fails. The spare flop on another island's tie is in use, so it is held to a
# chain as any working flop.
# $(call r13_scan_case,NAME,OPTIONS,NETLIST)
R13_CASE_MODELS := $(addprefix $(R13_SPARES_WORK)/kit_models/,kit_primitives.v kit_cells_L.v kit_cells_SL.v)

define r13_scan_case
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(3) --models $(R13_SPARES_WORK)/kit_models \
	  --out $(R13_SPARES_WORK)/scan_$(1) --spares 'spare_*' $(2)
	rm -f $(R13_SPARES_WORK)/scan_$(1)/sim.log
	$(call sim_run,scan_shift_tb,$(R13_SPARES_WORK)/scan_$(1)/scan_shift_tb.sv $(3),$(R13_CASE_MODELS),,$(R13_SPARES_WORK)/scan_$(1)/sim.log) || true
endef
R13_SCAN_VERDICT = $(PYTHON) scripts/scan_shift.py verdict --out $(R13_SPARES_WORK)/scan_$(1) --log $(R13_SPARES_WORK)/scan_$(1)/sim.log

r13-scan-shift-spares-bad: r13-used-spares-bad
	$(call r13_scan_case,listed,--working $(R13_SPARES_WORK)/used_netlist.txt,$(R13_SPARES_CASES)/scan_used.v)
	$(call R13_SCAN_VERDICT,listed) > $(R13_SPARES_WORK)/scan_listed.log 2>&1; status=$$?; cat $(R13_SPARES_WORK)/scan_listed.log; \
	  test $$status -eq 0 && grep -q 'spares: 3 cells match spare_\* and are exempt: 1 flops, 1 ties, 1 logic; 3 are in use as listed in ' \
	    $(R13_SPARES_WORK)/scan_listed.log || { echo "$@: the listed case must pass with 3 spares exempt and 3 in use"; exit 1; }
	$(call r13_scan_case,unlisted,,$(R13_SPARES_CASES)/scan_used.v)
	$(call expect_failure,$@-unlisted,$(call R13_SCAN_VERDICT,unlisted),\
	  'spare_i00_inv_x1_0 matches spare_\* but is not a spare: output Y drives spare_i00_nand2_0 B' \
	  'spare_i00_nand2_0 matches spare_\* but is not a spare: input A is on net fill_data')
	$(call r13_scan_case,short,--working $(R13_SPARES_CASES)/used_short.txt,$(R13_SPARES_CASES)/scan_used.v)
	$(call expect_failure,$@-short,$(call R13_SCAN_VERDICT,short),\
	  'spare_i00_nand2_0 matches spare_\* but is not a spare: input A is on net fill_data. driven by port fill_data')
	$(call r13_scan_case,stale,--working $(R13_SPARES_CASES)/used_stale.txt,$(R13_SPARES_CASES)/scan_used.v)
	$(call expect_failure,$@-stale,$(call R13_SCAN_VERDICT,stale),\
	  'spare_i00_nor2_0 is listed in .*used_stale.txt as in use. but it is wired as a spare' \
	  'spare_i00_xor2_0 is listed in .*used_stale.txt as in use. but it is not in the netlist')
	$(call r13_scan_case,cross,--working $(R13_SPARES_WORK)/used_cross.txt,$(R13_SPARES_WORK)/scan_cross.v)
	$(call expect_failure,$@-cross,$(call R13_SCAN_VERDICT,cross),'1 scan flops lie on no chain: spare_i00_sdfh_0')
	! grep -q 'FAIL .* is listed in .* but it is wired as a spare' $(R13_SPARES_WORK)/$@-cross.log \
	  || { echo "$@: the flop on another island's tie must not count as a spare"; exit 1; }

# Scan chain item of the floorplan check, on the same island in a lane's DEF
# Only the scan chain item is held to account, because the small lane fails utilization. As in
# the scan shift, the spare flop on another island's tie must be on a chain.
R13_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --setup flow/pli_lane/setup.tcl --def $(R13_SPARES_CASES)/floorplan_used.def \
  --spares 'spare_*'

r13-floorplan-spares-bad: r13-used-spares-bad
	$(R13_FLOORPLAN) --working $(R13_SPARES_WORK)/used_def.txt > $(R13_SPARES_WORK)/floorplan_listed.log 2>&1; \
	  cat $(R13_SPARES_WORK)/floorplan_listed.log; \
	  grep -q '^PASS scan chains: 8 chains of 1 to 1 flops' $(R13_SPARES_WORK)/floorplan_listed.log \
	  && grep -q 'spares: 3 cells match spare_\* and are exempt: 1 flops, 1 ties, 1 logic; 3 are in use as listed in ' \
	    $(R13_SPARES_WORK)/floorplan_listed.log \
	  || { echo "$@: the listed case's scan chains must pass with 3 spares exempt and 3 in use"; exit 1; }
	$(call expect_failure,$@-unlisted,$(R13_FLOORPLAN),\
	  'scan chains: .*spare_i00_inv_x1_0 matches spare_\* but is not a spare: pin Y is on net spare_i00_one. which no spare tie cell drives' \
	  'scan chains: .*spare_i00_nand2_0 matches spare_\* but is not a spare: pin A is on net fill_data with PIN fill_data')
	$(call expect_failure,$@-short,$(R13_FLOORPLAN) --working $(R13_SPARES_CASES)/used_short.txt,\
	  'scan chains: .*spare_i00_nand2_0 matches spare_\* but is not a spare: input A is on net fill_data with PIN fill_data')
	$(call expect_failure,$@-stale,$(R13_FLOORPLAN) --working $(R13_SPARES_CASES)/used_stale.txt,\
	  'scan chains: .*spare_i00_nor2_0 is listed in .*used_stale.txt as in use. but it is wired as a spare' \
	  'scan chains: .*spare_i00_xor2_0 is listed in .*used_stale.txt as in use. but it is not in the DEF')
	sed 's/spare_i00_tie_1 /spare_i01_tie_1 /' $(R13_SPARES_CASES)/floorplan_used.def > $(R13_SPARES_WORK)/floorplan_cross.def
	! cmp -s $(R13_SPARES_CASES)/floorplan_used.def $(R13_SPARES_WORK)/floorplan_cross.def \
	  || { echo "$@: the edit found nothing to change"; exit 1; }
	$(call R13_USED_CASE,used_cross_def,--def $(R13_SPARES_WORK)/floorplan_cross.def)
	$(call expect_failure,$@-cross,$(PYTHON) scripts/check_floorplan.py --setup flow/pli_lane/setup.tcl \
	  --def $(R13_SPARES_WORK)/floorplan_cross.def --spares 'spare_*' --working $(R13_SPARES_WORK)/used_cross_def.txt,\
	  'scan chains: .* 1 scan flops and 0 plain flops outside them (spare_i00_sdfh_0)')
	! grep -q 'FAIL .* is listed in .* but it is wired as a spare' $(R13_SPARES_WORK)/$@-cross.log \
	  || { echo "$@: the flop on another island's tie must not count as a spare"; exit 1; }

# Spread: an island with a spare in use is not whole, a missing spare still fails, and a stale list fails
# The eighth island makes the share 2.21%, so that case widens the band.
R13_SPREAD = $(PYTHON) eco/spares/spread.py --def $(R13_SPARES_WORK)/spread_$(1).def --working $(R13_SPARES_CASES)/$(2).txt

r13-spread-spares-bad:
	$(PYTHON) $(R13_SPARES_CASES)/make_spread_cases.py --out $(R13_SPARES_WORK)
	$(call R13_SPREAD,eight,spread_used) --share 1.5 2.5 > $(R13_SPARES_WORK)/spread_eight.log 2>&1; status=$$?; \
	  cat $(R13_SPARES_WORK)/spread_eight.log; test $$status -eq 0 \
	  && grep -q 'island i03: .* not whole: 1 in use (spare_i03_nand2_1)$$' $(R13_SPARES_WORK)/spread_eight.log \
	  && grep -q 'PASS: 7 whole islands of 8' $(R13_SPARES_WORK)/spread_eight.log \
	  || { echo "$@: the eighth island must leave every cell within reach with i03 partly in use"; exit 1; }
	$(call expect_failure,$@-used,$(call R13_SPREAD,good,spread_used),\
	  '160 logic cells lie beyond 40 um of every whole island; worst u_logic_0_120 at 48.52 um from i04')
	grep -q 'island i03: .* not whole: 1 in use (spare_i03_nand2_1)$$' $(R13_SPARES_WORK)/$@-used.log \
	  && ! grep -q 'FAIL island i03' $(R13_SPARES_WORK)/$@-used.log \
	  || { echo "$@: i03 must be not whole for its spare in use alone"; exit 1; }
	$(call expect_failure,$@-partial,$(call R13_SPREAD,partial,spread_used),\
	  'island i03 is not whole: lacks NAND2x1_ASAP7_75t_L x1')
	$(call expect_failure,$@-stale,$(call R13_SPREAD,good,spread_stale),\
	  'spare_i09_nand2_0 is listed in .*spread_stale.txt as in use. but it is not in the DEF')

# Map of the spread case with i03 partly in use, and with a stale list
r13-map-spares-bad:
	$(PYTHON) $(R13_SPARES_CASES)/make_spread_cases.py --out $(R13_SPARES_WORK)/map_cases
	$(PYTHON) eco/spares/spare_map.py --def $(R13_SPARES_WORK)/map_cases/spread_good.def --level spread_good \
	  --working $(R13_SPARES_CASES)/spread_used.txt --out $(R13_SPARES_WORK)/map
	grep -q '^spread_good,i03,.*,no: 1 in use (spare_i03_nand2_1),3,1,1,1,1,2,.*,19,spare_i03_nand2_1 NAND2x1_ASAP7_75t_L ' \
	  $(R13_SPARES_WORK)/map/spread_good_spares.csv \
	  && grep -A2 -x '   \* - ``nand2``' $(R13_SPARES_WORK)/map/spread_good_spares.rst | grep -qx '     - 2 (i03: 1)' \
	  && grep -A1 -x '   \* - i03' $(R13_SPARES_WORK)/map/spread_good_spares.rst | grep -qx '     - ``spare_i03_nand2_1``' \
	  || { echo "$@: the map must count i03's NAND2 in use out of its island and list it"; exit 1; }
	echo "$@: the map counts i03's NAND2 in use out of its island and lists it"
	$(call expect_failure,$@-stale,$(PYTHON) eco/spares/spare_map.py --def $(R13_SPARES_WORK)/map_cases/spread_good.def \
	  --level spread_good --working $(R13_SPARES_CASES)/spread_stale.txt --out $(R13_SPARES_WORK)/map_stale,\
	  'spare_i09_nand2_0 is listed in .*spread_stale.txt as in use. but it is not in the DEF')

# Cell breakdown with two spares in use, and with a stale list
R13_BREAKDOWN = $(PYTHON) scripts/cell_breakdown.py --def tests/cases/spares/breakdown_good.def \
  --synth $(CHECK_CASES)/cell_breakdown/top.synth.v --spares 'spare_*' --working $(R13_SPARES_CASES)/$(1).txt \
  --out $(R13_SPARES_WORK)/cells_$(1).rst

r13-breakdown-spares-bad:
	mkdir -p $(R13_SPARES_WORK)
	$(call R13_BREAKDOWN,used_short) > $(R13_SPARES_WORK)/breakdown_short.log 2>&1; status=$$?; \
	  cat $(R13_SPARES_WORK)/breakdown_short.log; test $$status -eq 0 || exit 1
	for row in 'Spare cells:2' 'Spare tie cells:1' 'Spares in use:2' 'Tie cells split by load:1'; do \
	  grep -A2 -x "   \* - $${row%:*}" $(R13_SPARES_WORK)/cells_used_short.rst | tail -n 1 | grep -qx "     - $${row##*:}" \
	    || { echo "$@: the table has no row '$${row%:*}' of $${row##*:} cells"; exit 1; }; \
	done
	$(call expect_failure,$@-stale,$(call R13_BREAKDOWN,used_stale),\
	  'spare_i00_nor2_0 is listed as in use. but it is not in the DEF' \
	  'spare_i00_xor2_0 is listed as in use. but it is not in the DEF')

.DEFAULT_GOAL := $(R13_SPARES_SAVED_GOAL)
