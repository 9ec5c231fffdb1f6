# Release 1.5: testbench of the patched copies
# The bench's own targets run in the patched copy, so that tb/tb.mk there reads the patched runs.txt and
# bench files. Give make -k to see the verdict of every run.

R15_BENCH_DIR ?= build/r15_bench
R15_SIM_RTL = $(abspath $(R15_RTL) $(sort $(wildcard models/*.v)))
R15_BENCH = $(MAKE) --no-print-directory -C $(R15_SRC) -I $(CURDIR) -f tb/tb.mk \
  RTL_FILES="$(R15_SIM_RTL)" BENCH_DIR=$(abspath $(R15_BENCH_DIR)) PYTHON=$(PYTHON)

.PHONY: r15-model r15-sim r15-lanes6 r15-parity r15-stray r15-stray-before

r15-model: $(R15_STAMP)
	$(R15_BENCH) model

r15-sim: $(R15_STAMP)
	$(R15_BENCH) sim

r15-sim-%: $(R15_STAMP)
	$(R15_BENCH) sim-$*

r15-lanes6: $(R15_STAMP)
	$(R15_BENCH) lanes6

r15-parity: $(R15_STAMP)
	$(R15_BENCH) parity

# the stray beat trials at eight and at six lanes
r15-stray: r15-sim-stray_fill r15-lanes6

# The same trials on 1.4's RTL, which judges a beat when it reaches the head of its lane's buffer: both must fail
R15_BEFORE_DIR ?= build/r15_bench_before
R15_BEFORE = $(MAKE) --no-print-directory -C $(R15_SRC) -I $(CURDIR) -f tb/tb.mk \
  RTL_FILES="$(abspath $(R14_RTL) $(sort $(wildcard models/*.v)))" BENCH_DIR=$(abspath $(R15_BEFORE_DIR)) PYTHON=$(PYTHON)

r15-stray-before: $(R15_STAMP) $(R14_STAMP)
	mkdir -p $(R15_BEFORE_DIR)
	for run in sim-stray_fill lanes6; do \
	  if $(R15_BEFORE) $$run > $(R15_BEFORE_DIR)/$$run.make.log 2>&1; then \
	    echo "r15-stray-before: $$run passed on 1.4's RTL, where it must fail"; exit 1; fi; \
	done
	grep -h -m 3 -e 'ERROR' -e 'BENCH FAIL' $(R15_BEFORE_DIR)/stray_fill.log $(R15_BEFORE_DIR)/lanes6.log
	grep -q 'BENCH FAIL stray_fill' $(R15_BEFORE_DIR)/stray_fill.log
	grep -q 'BENCH FAIL lanes6' $(R15_BEFORE_DIR)/lanes6.log
	echo "r15-stray-before: both runs fail on 1.4's RTL, as they must"
