# Release 1.4: power tables and own checks

R14_CHECKS_DIR ?= build/r14_checks
R14_POWER_CASE_DIR := $(R14_CHECKS_DIR)/power_case

.PHONY: r14-power-base r14-power-lane r14-power-breakdown-bad

# Break a lane sign-off run's power down by part, macro pin and register group
# $(call r14_power_table,RUN FOLDER,TITLE,OUTPUT)
r14_power_table = $(PYTHON) scripts/power_breakdown.py --run $(1) --name "$(2)" --json $(3:.rst=.json) > $(3).partial \
  && mv $(3).partial $(3) || { cat $(3).partial; rm -f $(3).partial; exit 1; }

# 1.2's lane, the base of every 1.4 figure, at the workload and idle
r14-power-base:
	mkdir -p $(R14_CHECKS_DIR)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r12,lane 1.2 at the workload,runs/r14_power_r12_workload.rst)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r12_idle,lane 1.2 idle,runs/r14_power_r12_idle.rst)

# 1.4's lane, at the workload and idle
r14-power-lane:
	mkdir -p $(R14_CHECKS_DIR)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r14,lane 1.4 at the workload,$(R14_CHECKS_DIR)/power_r14_workload.rst)
	$(call r14_power_table,$(SIGNOFF_DIR)/pli_lane_r14_idle,lane 1.4 idle,$(R14_CHECKS_DIR)/power_r14_idle.rst)

# A run folder whose instances do not add up to its power, and one with an unparsed line, must fail
r14-power-breakdown-bad: CHECKS_DIR := $(R14_CHECKS_DIR)
r14-power-breakdown-bad:
	rm -rf $(R14_POWER_CASE_DIR)
	for case in none dropped_row unparsed; do \
	  $(PYTHON) tests/cases/power_breakdown/make_case.py --out $(R14_POWER_CASE_DIR)/$$case --bad $$case || exit 1; done
	$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/none --name case > $(R14_CHECKS_DIR)/$@-good.log
	$(call expect_failure,$@-dropped,$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/dropped_row --name case,'the parts sum to')
	$(call expect_failure,$@-unparsed,$(PYTHON) scripts/power_breakdown.py --run $(R14_POWER_CASE_DIR)/unparsed --name case,'unparsed activity line')

# Own checks of the 1.4 lane and of 1.3's top with it
# 1.2's and 1.3's rules run in a sub-make whose 1.2 lane folder is 1.4's final lane and whose 1.3
# sign-off runs are 1.4's. The 1.3 top is unchanged, so its own files stay where 1.3 built them.
R14_LANE_RUN ?= $(SIGNOFF_DIR)/pli_lane_r14
R14_TOP_RUN ?= $(SIGNOFF_DIR)/rila_pli_r14
R14_FINAL_FILES = $(addprefix $(R14_FINAL_DIR)/,pli_lane.routed.odb pli_lane.routed.def pli_lane.routed.v pli_lane.routed.spef \
  pli_lane.gds islands.tcl views/pli_lane.lef views/pli_lane.abstract.lef views/pli_lane.views.sdc \
  $(foreach corner,$(LANE_CORNERS),views/pli_lane_$(corner).lib))
R14_CHECK_MAKE = $(MAKE) --no-print-directory R12_LANE_DIR=$(R14_FINAL_DIR) R13_TOP_RUN=$(R14_TOP_RUN) \
  R13_LANE_RUN=$(R14_LANE_RUN) R13_CHECKS_DIR=$(R14_CHECKS_DIR) R13_SPARES_DIR=$(R14_CHECKS_DIR)/spares \
  R13_USED_SPARES=$(R14_CHECKS_DIR)/used_spares.txt R13_GDS=$(R14_TOP_GDS) R13_HANDOFF_DIR=$(R14_TOP_DIR)/handoff \
  $(addprefix -o ,$(R14_FINAL_FILES) $(R14_TOP_GDS))

# Gates whose test enable scan_en holds open in shift must not leave their registers untimed
R14_FLAT_VARS := FLAT_FREE_MODES=shift FLAT_FREE_PORTS=scan_en FLAT_REQUIRE_CLOCKS=1

.PHONY: r14-flat-timing r14-flat-timing-bad r14-check-ir-sum r14-check-top-drop r14-check-top-drop-bad \
        r14-check-memory-paths r14-check-vt-lane r14-check-vt-top r14-check-floorplan-lane r14-used-spares \
        r14-scan-shift-lane r14-scan-shift-top r14-spread-lane r14-budget-table r14-lane-sources \
        r14-lane-sources-bad r14-handoff r14-handoff-ports-bad r14-figures r14-figures-bad r14-checks

# Flat timing across both levels, in every mode at SS and FF
r14-flat-timing:
	$(R14_CHECK_MAKE) r13-flat-timing R12_FLAT_SESSION_VARS="$(R14_FLAT_VARS)"

# 1.2's bad cases, and a shift session whose clock gates are cut, which must find the registers
# behind them unclocked
r14-flat-timing-bad:
	$(R14_CHECK_MAKE) r13-flat-timing-bad R12_FLAT_SESSION_VARS="$(R14_FLAT_VARS)"
	mkdir -p $(R14_CHECKS_DIR)/flat/bad/cut_gates
	$(call layout_fails,scripts/flat_timing.tcl,$(R14_CHECKS_DIR)/flat/bad/cut_gates/flat_timing.log,$(R14_FLAT_VARS) \
	  FLAT_EXTRA_SDC=tests/cases/flat_timing/cut_gates.sdc FLAT_SDC=$(R12_TOP_SDC) FLAT_TOP_OUT=$(R14_TOP_RUN) \
	  FLAT_LANE_OUT=$(R14_LANE_RUN) FLAT_MODE=shift FLAT_CORNER=slow FLAT_RESULTS=$(R14_CHECKS_DIR)/flat/bad/cut_gates)
	grep -q 'FAIL .* register clock pins have no clock in mode shift' $(R14_CHECKS_DIR)/flat/bad/cut_gates/flat_timing.log \
	  || { echo "$@: the session with its clock gates cut did not fail on unclocked registers"; exit 1; }
	echo "$@: the session with its clock gates cut failed on unclocked registers, as it must"

# A listed miss, not part of r14-checks: a shift session that holds scan_en at 1 was written as the
# clock check's bad case, on the warning that the timer passes no edge through a gate whose test
# enable is held at 1. It ran through on lane 1.4 (every register clocked), so this timer does not
# show that trap and the case is not a bad input here. FLAT_FREE_PORTS still frees scan_en in shift.
.PHONY: r14-flat-held-gates
r14-flat-held-gates:
	mkdir -p $(R14_CHECKS_DIR)/flat/bad/held_gates
	$(call layout_fails,scripts/flat_timing.tcl,$(R14_CHECKS_DIR)/flat/bad/held_gates/flat_timing.log,FLAT_REQUIRE_CLOCKS=1 \
	  FLAT_SDC=$(R12_TOP_SDC) FLAT_TOP_OUT=$(R14_TOP_RUN) FLAT_LANE_OUT=$(R14_LANE_RUN) FLAT_MODE=shift FLAT_CORNER=slow \
	  FLAT_RESULTS=$(R14_CHECKS_DIR)/flat/bad/held_gates)
	grep -q 'FAIL .* register clock pins have no clock in mode shift' $(R14_CHECKS_DIR)/flat/bad/held_gates/flat_timing.log \
	  || { echo "$@: the session with scan_en held did not fail on unclocked registers"; exit 1; }

# Static drop, summed and the top's own
r14-check-ir-sum:
	$(R14_CHECK_MAKE) r13-check-ir-sum

r14-check-top-drop:
	$(R14_CHECK_MAKE) r13-check-top-drop

# The abstract with whole straps must fail. At lane 1.4's 15.4 mW it stays under the top's 1.5%
# (1.17% in the development tree), so the bad case gives the lanes 1.2's recorded power, at which
# 1.3's run failed it: a copy of lane 1.4's report with power_mw from runs/signoff.csv.
R14_DROP_BAD_DIR := $(R14_CHECKS_DIR)/top_drop_bad_lane
r14-check-top-drop-bad:
	$(call r14_need,$(R14_LANE_RUN)/report.json runs/signoff.csv)
	mkdir -p $(R14_DROP_BAD_DIR)
	power=$$(awk -F, '$$1 == "pli_lane_r12" && $$2 == "power_mw" {print $$3}' runs/signoff.csv); \
	  test -n "$$power" || { echo "$@: FAIL runs/signoff.csv has no power_mw of pli_lane_r12"; exit 1; }; \
	  sed -E "s/\"power_mw\": *[0-9.eE+-]+/\"power_mw\": $$power/g" $(R14_LANE_RUN)/report.json > $(R14_DROP_BAD_DIR)/report.json; \
	  grep -q "\"power_mw\": $$power" $(R14_DROP_BAD_DIR)/report.json || { echo "$@: FAIL power_mw not replaced"; exit 1; }; \
	  echo "$@: lanes at pli_lane_r12's $$power mW"
	$(R14_CHECK_MAKE) r13-check-top-drop-bad R13_LANE_RUN=$(R14_DROP_BAD_DIR)

# Memory paths, Vt share, floorplan and scan of the lane
r14-check-memory-paths:
	$(R14_CHECK_MAKE) r13-check-memory-paths

r14-check-vt-lane:
	$(R14_CHECK_MAKE) r13-check-vt-lane

r14-check-vt-top:
	$(R14_CHECK_MAKE) r13-check-vt-top

r14-check-floorplan-lane:
	$(R14_CHECK_MAKE) r12-check-floorplan-lane

r14-scan-shift-lane:
	$(R14_CHECK_MAKE) r13-scan-shift-lane

# Scan shift through the top's 8 chains and the gated lanes' 64, with 1.3's spares in use
r14-used-spares:
	$(R14_CHECK_MAKE) r13-used-spares

r14-scan-shift-top: r14-used-spares
	$(R14_CHECK_MAKE) r13-scan-shift-top

# Spares of the lane: 1.5 to 2% of cells, every logic cell within 40 um of a whole island
r14-spread-lane:
	$(R14_CHECK_MAKE) spares-spread-lane SPREAD_OUT=$(R14_CHECKS_DIR)/spread

# Partition budgets from lane 1.4's sign-off run and the flat sessions
r14-budget-table:
	$(R14_CHECK_MAKE) r13-budget-table

# The lane's supply feeds against 1.3's landings, and the abstract with whole straps
r14-lane-sources:
	$(call r14_need,$(R13_FINAL).def $(R14_FINAL_DIR)/views/pli_lane.lef)
	$(PYTHON) scripts/lane_sources.py check --top-def $(R13_FINAL).def --lane-lef $(R14_FINAL_DIR)/views/pli_lane.lef \
	  --toml signoff/pli_lane_r14.toml

r14-lane-sources-bad:
	$(call r14_need,$(R13_FINAL).def $(R14_FINAL_DIR)/views/pli_lane.abstract.lef)
	mkdir -p $(R14_CHECKS_DIR)
	if $(PYTHON) scripts/lane_sources.py check --top-def $(R13_FINAL).def --lane-lef $(R14_FINAL_DIR)/views/pli_lane.abstract.lef \
	    --toml signoff/pli_lane_r14.toml > $(R14_CHECKS_DIR)/lane_sources_bad.log 2>&1; then \
	  cat $(R14_CHECKS_DIR)/lane_sources_bad.log; echo "$@: the whole straps passed"; exit 1; fi
	grep 'FAIL pin VDD of .* has 11 shapes for 213 landings' $(R14_CHECKS_DIR)/lane_sources_bad.log

# Hand-off views of the engine with lane 1.4, with port arcs within 3 ps of the top's own timing
r14-handoff:
	$(R14_CHECK_MAKE) r13-handoff

r14-handoff-ports-bad:
	$(R14_CHECK_MAKE) r13-handoff-ports-bad

# Throughput and BIST cycles of the engine with lane 1.4, as 1.3's
R14_FIGURES := bench_union_ids_per_kcycle bench_union_random_ids_per_kcycle bench_rounds_per_kcycle bench_bist_cycles \
  bench_queries_done_total

r14-figures:
	$(PYTHON) scripts/figures_equal.py --report $(R14_TOP_RUN)/report.json --record runs/signoff.csv --name rila_pli_r13 \
	  --figures $(R14_FIGURES)

# 1.3's figures against the lane's of 1.0, whose bench ran fewer cycles, must fail
r14-figures-bad: CHECKS_DIR := $(R14_CHECKS_DIR)
r14-figures-bad:
	$(call expect_failure,$@,$(PYTHON) scripts/figures_equal.py --report tests/cases/figures_equal/report.json \
	  --record runs/signoff.csv --name pli_lane --figures bench_cycles bench_bist_cycles,'bench_cycles 10884. pli_lane has 10812')

# Four-state reset check on 1.4's sources, with the gated lane's final netlist at gate level
# The lane's spare flops stay unknown for ever, since their clocks are tied, and drive nothing.
R14_FOUR_STATE_DIR := $(R14_CHECKS_DIR)/four_state
R14_RTL_FILES = $(R14_RTL) $(sort $(wildcard models/*.v))
R14_FOUR_STATE_BENCH = $(addprefix $(R14_SRC)/,$(BENCH_FILES))
R14_LANE_MODULES = $(R14_SRC)/rtl/pli_lane.sv $(filter $(R14_SRC)/rtl/pli_lane_% $(R14_SRC)/rtl/pli_sram_%,$(R14_RTL))
R14_FOUR_STATE_ARGS = $(shell awk '$$1 == "$(FOUR_STATE_RUN)" {$$1 = ""; print}' $(R14_SRC)/tb/runs.txt) +period_ns=$(PERIOD_NS)

.PHONY: r14-four-state r14-four-state-rtl r14-four-state-gates

r14-four-state: r14-four-state-rtl r14-four-state-gates

r14-four-state-rtl r14-four-state-gates: r14-four-state-%: $(R14_STAMP)
	$(call r14_need,$(R14_SRC)/tb/runs.txt $(R14_RTL_FILES) $(R14_FOUR_STATE_BENCH))
	test -n "$(strip $(R14_LANE_MODULES))"
	$(MAKE) --no-print-directory FOUR_STATE_DIR=$(R14_FOUR_STATE_DIR) "RTL_FILES=$(R14_RTL_FILES)" \
	  "BENCH_FILES=$(R14_FOUR_STATE_BENCH)" "LANE_MODULES=$(R14_LANE_MODULES)" "FOUR_STATE_ARGS=$(R14_FOUR_STATE_ARGS)" \
	  FOUR_STATE_LANE_NETLIST=$(R14_FINAL_DIR)/pli_lane.routed.v four-state-$*

# The bench on the lane's netlist after clock tree synthesis, before routing
# Sign-off's gatesim check runs every bench run on files.synth and on the final netlist, which
# -D final= takes from the clock stage's DEF here. It shows a gate that cuts a macro's or a capture
# register's clock before the lane is routed.
R14_CTS_BENCH_DIR ?= $(SIGNOFF_DIR)/pli_lane_r14_cts_bench
.PHONY: r14-bench-cts
r14-bench-cts:
	$(call r14_need,$(R14_LANE_DIR)/pli_lane.cts.def)
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/pli_lane_r14.toml --only gatesim -D final=$(R14_LANE_DIR)/pli_lane.cts.def -j $(SIGNOFF_JOBS) \
	  --out $(R14_CTS_BENCH_DIR) > $(R14_CTS_BENCH_DIR).log 2>&1 || { tail -20 $(R14_CTS_BENCH_DIR).log; exit 1; }
	grep -E '^(PASS|FAIL|ERROR|OPEN) +gatesim' $(R14_CTS_BENCH_DIR).log
	grep -q '^PASS  gatesim' $(R14_CTS_BENCH_DIR).log || { echo "$@: FAIL gatesim on the netlist after the clock stage"; exit 1; }
	echo "$@: PASS every bench run on the lane's netlist after clock tree synthesis"

# Steps for the sign-off command
# The flat sessions come before the budget table, which reads them. The power tables read the
# lane's workload and idle runs.
R14_SUBMAKE = $(MAKE) --no-print-directory
R14_SIGNOFF_STEPS = \
  "r14-power-lane=$(R14_SUBMAKE) r14-power-lane" \
  "r14-power-breakdown-bad=$(R14_SUBMAKE) r14-power-breakdown-bad" \
  "r14-arrival-reference=$(R14_SUBMAKE) r14-arrival-reference" \
  "r14-arrival=$(R14_SUBMAKE) r14-arrival" \
  "r14-bench-cts=$(R14_SUBMAKE) r14-bench-cts" \
  "lane-arrival-bad=$(R14_SUBMAKE) lane-arrival-bad lane-arrival-bad-input" \
  "r14-lef-same=$(R14_SUBMAKE) r14-lef-same" \
  "r14-lane-sources=$(R14_SUBMAKE) r14-lane-sources" \
  "r14-lane-sources-bad=$(R14_SUBMAKE) r14-lane-sources-bad" \
  "r14-flat-timing=$(R14_SUBMAKE) r14-flat-timing" \
  "r14-flat-timing-bad=$(R14_SUBMAKE) r14-flat-timing-bad" \
  "r14-check-ir-sum=$(R14_SUBMAKE) r14-check-ir-sum" \
  "r14-check-top-drop=$(R14_SUBMAKE) r14-check-top-drop" \
  "r14-check-top-drop-bad=$(R14_SUBMAKE) r14-check-top-drop-bad" \
  "r14-four-state=$(R14_SUBMAKE) -k r14-four-state" \
  "r14-check-floorplan-lane=$(R14_SUBMAKE) r14-check-floorplan-lane" \
  "r14-check-memory-paths=$(R14_SUBMAKE) r14-check-memory-paths" \
  "r14-check-vt-lane=$(R14_SUBMAKE) r14-check-vt-lane" \
  "r14-check-vt-top=$(R14_SUBMAKE) r14-check-vt-top" \
  "r14-spread-lane=$(R14_SUBMAKE) r14-spread-lane" \
  "r14-scan-shift-lane=$(R14_SUBMAKE) r14-scan-shift-lane" \
  "r14-scan-shift-top=$(R14_SUBMAKE) r14-scan-shift-top" \
  "r14-budget-table=$(R14_SUBMAKE) r14-budget-table" \
  "r14-figures=$(R14_SUBMAKE) r14-figures" \
  "r14-top-same=$(R14_SUBMAKE) r14-top-same" \
  "r14-top-same-bad=$(R14_SUBMAKE) r14-top-same-bad" \
  "r14-figures-bad=$(R14_SUBMAKE) r14-figures-bad" \
  "handoff=$(R14_SUBMAKE) handoff-1.4" \
  "r14-handoff-ports-bad=$(R14_SUBMAKE) r14-handoff-ports-bad"

r14-checks:
	scripts/ci_steps.sh $(R14_SIGNOFF_STEPS)

# Hand-off views of release 1.4, with the used spares' map
.PHONY: handoff-1.4
handoff-1.4: r14-handoff
	$(R14_CHECK_MAKE) r13-used-spares
	$(R14_CHECK_MAKE) r13-spare-map SPARES_MAP_OUT=$(R14_TOP_DIR)/handoff

# Sign-off runs that need only the sources
# 1.4's RTL holds 1.1's and 1.3's patches, so its bench, coverage and mutants stand for theirs. Every
# other configuration is still held to the locked files.
R14_LOCK_CONFIGS := pli_lane rila_pli rila_pli_eco1 pli_lane_r12 rila_pli_r12 rila_pli_r13 pli_lane_r12_idle pli_lane_r14_idle rila_pli_r14_idle

.PHONY: signoff-rtl-r14-lane signoff-rtl-r14-top signoff-lock early-lane-r14 early-top-r14 r14-eq-lane

signoff-rtl-r14-lane: $(R14_STAMP)
	$(SIGNOFF) run signoff/pli_lane_r14.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/pli_lane_r14

signoff-rtl-r14-top: $(R14_STAMP)
	$(SIGNOFF) run signoff/rila_pli_r14.toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/rila_pli_r14

signoff-lock:
	mkdir -p $(SIGNOFF_CI_DIR)
	for name in $(R14_LOCK_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$name.toml --only lock --out $(SIGNOFF_CI_DIR)/$${name}_lock > $(SIGNOFF_CI_DIR)/$${name}_lock.log 2>&1; \
	  grep '^PASS  lock ' $(SIGNOFF_CI_DIR)/$${name}_lock.log | sed "s/^/$$name: /" \
	    || { tail -n 20 $(SIGNOFF_CI_DIR)/$${name}_lock.log; echo "$@: FAIL lock of $$name"; exit 1; }; \
	done

# Early constraint checks of 1.4: the lane on its placement, the top on 1.3's synthesis with 1.4's views
early-lane-r14:
	$(call r14_need,$(R14_LANE_DIR)/pli_lane.placed.def)
	$(SIGNOFF) run signoff/pli_lane_r14.toml --early $(R14_LANE_DIR)/pli_lane.placed.def --out $(SIGNOFF_CI_DIR)/pli_lane_r14_early

early-top-r14: $(R13_SYNTH)
	$(call r14_need,$(R14_FINAL_DIR)/views/pli_lane.lef)
	$(SIGNOFF) run signoff/rila_pli_r14.toml --early $(R13_SYNTH) --out $(SIGNOFF_CI_DIR)/rila_pli_r14_early

# Equivalence of 1.4's placed lane, scan stitched, with its RTL
r14-eq-lane:
	$(call r14_need,$(R14_LANE_DIR)/pli_lane.placed.v)
	$(call equivalence,pli_lane,$(R14_RTL),$(R14_LANE_DIR)/pli_lane.placed.v,$(R14_LANE_DIR),$(R14_LANE_DIR)/equivalence_placed)

# Steps of the test command
R14_CI_STEPS = \
  "r14-layout=$(R14_SUBMAKE) r14-sources r14-synth-lane r14-floorplan-lane r14-lane r14-final-lane LAYOUT_THREADS=8" \
  "r14-eq-lane=$(R14_SUBMAKE) r14-eq-lane" \
  "early-lane-r14=$(R14_SUBMAKE) early-lane-r14" \
  "early-top-r14=$(R14_SUBMAKE) early-top-r14" \
  "r14-four-state-rtl=$(R14_SUBMAKE) r14-four-state-rtl" \
  "r14-power-breakdown-bad=$(R14_SUBMAKE) r14-power-breakdown-bad" \
  "lane-arrival-bad=$(R14_SUBMAKE) lane-arrival-bad lane-arrival-bad-input" \
  "r14-figures-bad=$(R14_SUBMAKE) r14-figures-bad"

# 1.4's top against 1.3's final top, byte for byte after the header line
# Sign-off's frozen check compares every layer of the two DEFs; this holds the whole file, and
# release-digests holds 1.3's files to their release.
.PHONY: r14-top-same r14-top-same-bad

# 1.4's top DEF is its header line and then 1.3's final DEF byte for byte
# $(call r14_top_same,DEF,REFERENCE): true when DEF is the header line and then REFERENCE
r14_top_same = test "$$(head -n 1 $(1))" = '$(R14_TOP_HEADER)' && tail -n +2 $(1) | cmp -s - $(2)

r14-top-same:
	$(call r14_need,$(R14_TOP_FINAL).def $(R13_FINAL).def)
	$(call r14_top_same,$(R14_TOP_FINAL).def,$(R13_FINAL).def) \
	  || { echo "$@: FAIL $(R14_TOP_FINAL).def is not its header line and $(R13_FINAL).def"; exit 1; }
	echo "$@: PASS $(R14_TOP_FINAL).def is its header line and $(R13_FINAL).def byte for byte ($$(wc -c < $(R13_FINAL).def) bytes)"

# 1.2's final top must differ, and so must 1.3's DEF without the header line
r14-top-same-bad:
	$(call r14_need,$(R14_TOP_FINAL).def $(R12_TOP_DIR)/rila_pli.final.def)
	if $(call r14_top_same,$(R14_TOP_FINAL).def,$(R12_TOP_DIR)/rila_pli.final.def); then \
	  echo "$@: FAIL 1.2's top passed as 1.3's"; exit 1; fi
	if $(call r14_top_same,$(R13_FINAL).def,$(R13_FINAL).def); then \
	  echo "$@: FAIL a DEF without the header line passed"; exit 1; fi
	echo "$@: 1.2's final top and a DEF without the header line both fail, as they must"
