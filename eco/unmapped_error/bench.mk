# Release 1.3: testbench of the patched copies
# The bench's own targets run in the patched copy, so that tb/tb.mk there reads the patched runs.txt and
# bench files. Give make -k to see the verdict of every run.

R13_BENCH_DIR ?= build/r13_bench
R13_SIM_RTL = $(abspath $(R13_RTL) $(sort $(wildcard models/*.v)))
R13_BENCH = $(MAKE) --no-print-directory -C $(R13_SRC) -I $(CURDIR) -f tb/tb.mk \
  RTL_FILES="$(R13_SIM_RTL)" BENCH_DIR=$(abspath $(R13_BENCH_DIR)) PYTHON=$(PYTHON)

.PHONY: r13-model r13-sim r13-lanes6 r13-probes r13-probe-run signoff-rtl-r13

r13-model: $(R13_STAMP)
	$(R13_BENCH) model

r13-sim: $(R13_STAMP)
	$(R13_BENCH) sim

r13-sim-%: $(R13_STAMP)
	$(R13_BENCH) sim-$*

r13-lanes6: $(R13_STAMP)
	$(R13_BENCH) lanes6

# Plant one fault in a copy of the patched sources for each probe, and expect the check that it aims at to fire
R13_PROBE_DIR ?= $(R13_BENCH_DIR)/probes
R13_KIT = $(abspath $(R13_BENCH_DIR))/kit_seq_L.v $(abspath $(R13_BENCH_DIR))/kit_seq_SL.v

r13-probes: $(R13_STAMP)
	$(R13_BENCH) $(R13_KIT)
	$(PYTHON) $(R13_HOME)/probe_unmapped_error.py --source $(R13_SRC) --out $(R13_PROBE_DIR) \
	  --kit $(KIT_SEQ_MODEL) $(R13_KIT)

r13-probe-run:
	$(call sim_run,$(PROBE_TOP),$(PROBE_FILES),$(PROBE_LIBRARIES),$(PROBE_ARGS) +period_ns=$(PERIOD_NS),$(PROBE_DIR)/run.log) || true

# sign off 1.3's sources as CI does
signoff-rtl-r13: r13-sources
	$(SIGNOFF) run signoff/$(R13_NAME).toml --only $(SIGNOFF_CI_CHECKS) --out $(SIGNOFF_CI_DIR)/$(R13_NAME)
