# Testbench targets

include tools/sim.mk

# keep the including makefile's default goal
BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

BENCH_DIR ?= build/bench
PERIOD_NS ?= 0.8888

RTL_FILES ?= rtl/pli_pkg.sv $(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.v))
MODEL_FILES = tb/pli_model_pkg.sv tb/pli_model_tb.sv
BENCH_PARTS = tb/pli_model_pkg.sv tb/pli_bench_pkg.sv tb/pli_fabric_bfm.sv tb/pli_host_bfm.sv tb/pli_ring_bfm.sv
BENCH_FILES = $(BENCH_PARTS) tb/rila_pli_tb.sv
LANES6_FILES = $(BENCH_PARTS) tb/rila_pli_lanes6_tb.sv

# Model the LVT and SLVT sequential cells as renamed copies of the RVT ones, because the kit models only RVT.
KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_MODELS = $(KIT_SEQ_MODEL) $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v

RUNS := $(shell awk '!/^\#/ && NF {print $$1}' tb/runs.txt)
run_args = $(shell awk '$$1 == "$(1)" {$$1 = ""; print}' tb/runs.txt)

.PHONY: model sim parity lanes6 probes probe-run bench-build $(addprefix sim-,$(RUNS)) $(addprefix parity-,$(RUNS))

$(BENCH_DIR)/kit_seq_%.v: $(KIT_SEQ_MODEL)
	mkdir -p $(BENCH_DIR)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# run the reference model self-test
model:
	mkdir -p $(BENCH_DIR)
	@echo "model self-test"
	$(call sim_run,pli_model_tb,$(MODEL_FILES),,,$(BENCH_DIR)/model.log) || true
	@tail -n 2 $(BENCH_DIR)/model.log
	@$(call sim_verdict,$(BENCH_DIR)/model.log)

# run the testbench once, by the run's name in tb/runs.txt
$(addprefix sim-,$(RUNS)): sim-%: $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v
	@echo "run $*: $(call run_args,$*)"
	set -f; $(call sim_run,rila_pli_tb,$(RTL_FILES) $(BENCH_FILES),$(KIT_MODELS),$(call run_args,$*) +period_ns=$(PERIOD_NS),$(BENCH_DIR)/$*.log) || true
	@grep -e '^FIGURE' -e 'BENCH' $(BENCH_DIR)/$*.log | head -n 12
	@$(call sim_verdict,$(BENCH_DIR)/$*.log)

sim: $(addprefix sim-,$(RUNS))

# run the engine built with six lanes, which the sign-off bench cannot do because it may not override parameters
lanes6: $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v
	@echo "run lanes6"
	$(call sim_run,rila_pli_lanes6_tb,$(RTL_FILES) $(LANES6_FILES),$(KIT_MODELS),+period_ns=$(PERIOD_NS),$(BENCH_DIR)/lanes6.log) || true
	@grep -e '^FIGURE' -e 'BENCH' $(BENCH_DIR)/lanes6.log | head -n 12
	@$(call sim_verdict,$(BENCH_DIR)/lanes6.log)

# plant a bad input in a copy of the bench for each probe, and expect the check that it aims at to fire
probes: $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v
	$(PYTHON) tb/probe_checks.py --out $(BENCH_DIR)/probes

probe-run:
	$(call sim_run,$(PROBE_TOP),$(RTL_FILES) $(PROBE_FILES),$(KIT_MODELS),$(PROBE_ARGS) +period_ns=$(PERIOD_NS),$(PROBE_DIR)/run.log) || true

# repeat the runs on the build that sign-off makes
bench-build: $(BENCH_DIR)/parity/rila_pli_tb

$(BENCH_DIR)/parity/rila_pli_tb: $(RTL_FILES) $(BENCH_FILES) $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v
	mkdir -p $(BENCH_DIR)/parity
	$(call sim_build,rila_pli_tb,$(BENCH_DIR)/parity,$(RTL_FILES) $(BENCH_FILES),$(KIT_MODELS))

$(addprefix parity-,$(RUNS)): parity-%: bench-build
	@echo "parity run $*: $(call run_args,$*)"
	set -f; $(call sim_exec,$(BENCH_DIR)/parity/rila_pli_tb,$(call run_args,$*) +period_ns=$(PERIOD_NS),$(BENCH_DIR)/$*.parity.log) || true
	@grep -e '^FIGURE' -e 'BENCH' $(BENCH_DIR)/$*.parity.log | head -n 12
	@$(call sim_verdict,$(BENCH_DIR)/$*.parity.log)

parity: $(addprefix parity-,$(RUNS))

.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
