# Release 1.3: patched copies of 1.1's patched RTL, model and bench
# 1.0's sources and 1.1's patches are left as they are. 1.3 copies the sources, applies 1.1's
# patches and then its own, each exactly, with no fuzz and no offset.

R13_NAME := rila_pli_r13
R13_DIR ?= build/$(R13_NAME)
R13_HOME := eco/unmapped_error
R13_SRC := $(R13_DIR)/src
R13_PATCHES := $(ECO_PATCHES) $(R13_HOME)/rtl.patch $(R13_HOME)/model.patch $(R13_HOME)/bench.patch
R13_STAMP := $(R13_SRC)/patched.stamp
R13_RTL := $(R13_SRC)/rtl/pli_pkg.sv $(addprefix $(R13_SRC)/,$(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: r13-sources

r13-sources: $(R13_STAMP)

$(R13_STAMP): $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/runs.txt $(R13_PATCHES)
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r rtl tb $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
	  echo "r13: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(R13_SRC) < $$patch > $(R13_SRC)/patch.log 2>&1 \
	    || { cat $(R13_SRC)/patch.log; echo "r13: $$patch does not apply"; exit 1; }; \
	  if grep -q -e 'offset' -e 'fuzz' $(R13_SRC)/patch.log; then cat $(R13_SRC)/patch.log; echo "r13: $$patch applies only with an offset"; exit 1; fi; \
	done
	touch $@

# Synthesis of 1.3's RTL, with the top's constraints as 1.1's
R13_SYNTH := $(R13_DIR)/rila_pli.synth.v

.PHONY: r13-synth

r13-synth: $(R13_SYNTH)

$(R13_SYNTH): $(R13_STAMP) $(TOP_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,rila_pli,$(R13_RTL),pli_lane,$(TOP_SDC),$(R13_DIR))
