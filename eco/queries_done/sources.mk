# Patched copies of the RTL and bench

ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(ECO_HOME)/rtl.patch $(ECO_HOME)/model.patch $(ECO_HOME)/bench.patch
ECO_STAMP := $(ECO_SRC)/patched.stamp

ECO_RTL := $(ECO_SRC)/rtl/pli_pkg.sv $(addprefix $(ECO_SRC)/,$(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-sources

eco-sources: $(ECO_STAMP)

# Copy the sources and apply each patch exactly, with no fuzz and no offset
$(ECO_STAMP): $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/runs.txt $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  if grep -q -e 'offset' -e 'fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; echo "eco: $$patch applies only with an offset"; exit 1; fi; \
	done
	touch $@

# Testbench of the changed design
# The bench's own targets run in the patched copy, so that tb/tb.mk there reads the patched runs.txt and
# bench files. Run with -k to see every run's verdict.
ECO_BENCH_DIR ?= build/eco1_bench
ECO_SIM_RTL = $(abspath $(ECO_RTL) $(sort $(wildcard models/*.v)))
ECO_BENCH = $(MAKE) --no-print-directory -C $(ECO_SRC) -I $(CURDIR) -f tb/tb.mk \
  RTL_FILES="$(ECO_SIM_RTL)" BENCH_DIR=$(abspath $(ECO_BENCH_DIR)) PYTHON=$(PYTHON)

.PHONY: eco-model eco-sim eco-parity eco-wrap

eco-model: $(ECO_STAMP)
	$(ECO_BENCH) model

eco-sim: $(ECO_STAMP)
	$(ECO_BENCH) sim

eco-sim-%: $(ECO_STAMP)
	$(ECO_BENCH) sim-$*

eco-parity: $(ECO_STAMP)
	$(ECO_BENCH) parity

# run the 65,537 queries of the wrap alone
eco-wrap: eco-sim-queries_wrap

# Plant one fault in a copy of the patched RTL for each probe, and expect the check that it aims at to fire
ECO_PROBE_DIR ?= $(ECO_BENCH_DIR)/probes
ECO_KIT = $(abspath $(ECO_BENCH_DIR))/kit_seq_L.v $(abspath $(ECO_BENCH_DIR))/kit_seq_SL.v
ECO_KIT_MODELS = $(KIT_SEQ_MODEL) $(ECO_KIT)

.PHONY: eco-probes eco-probe-run

eco-probes: $(ECO_STAMP)
	$(ECO_BENCH) $(ECO_KIT)
	$(PYTHON) $(ECO_HOME)/probe_queries_done.py --source $(ECO_SRC) --out $(ECO_PROBE_DIR)

eco-probe-run:
	$(call sim_run,rila_pli_tb,$(PROBE_FILES) $(abspath $(sort $(wildcard models/*.v))),$(ECO_KIT_MODELS),$(PROBE_ARGS) +period_ns=$(PERIOD_NS),$(PROBE_DIR)/run.log) || true
