# Release 1.4: testbench of the patched copies
# The bench's own targets run in the patched copy, so that tb/tb.mk there reads the patched runs.txt and
# bench files. Give make -k to see the verdict of every run.

R14_BENCH_DIR ?= build/r14_bench
R14_SIM_RTL = $(abspath $(R14_RTL) $(sort $(wildcard models/*.v)))
R14_BENCH = $(MAKE) --no-print-directory -C $(R14_SRC) -I $(CURDIR) -f tb/tb.mk \
  RTL_FILES="$(R14_SIM_RTL)" BENCH_DIR=$(abspath $(R14_BENCH_DIR)) PYTHON=$(PYTHON)

.PHONY: r14-model r14-sim r14-idle r14-parity

r14-model: $(R14_STAMP)
	$(R14_BENCH) model

r14-sim: $(R14_STAMP)
	$(R14_BENCH) sim

r14-sim-%: $(R14_STAMP)
	$(R14_BENCH) sim-$*

# the quiet window of every lane, which is not among the sign-off runs
r14-idle: r14-sim-idle

r14-parity: $(R14_STAMP)
	$(R14_BENCH) parity
