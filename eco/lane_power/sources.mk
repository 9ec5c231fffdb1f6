# Release 1.4: patched copies of 1.3's patched RTL, model and bench
# 1.0's sources and the patches of 1.1 and 1.3 are left as they are. 1.4 copies the sources, applies
# 1.1's and 1.3's patches and then its own, each exactly, with no fuzz and no offset.

R14_PATCHES := $(R13_PATCHES) $(R14_HOME)/rtl.patch $(R14_HOME)/bench.patch
R14_RTL := $(R14_SRC)/rtl/pli_pkg.sv $(addprefix $(R14_SRC)/,$(filter-out rtl/pli_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: r14-sources

r14-sources: $(R14_STAMP)

$(R14_STAMP): $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/runs.txt $(R14_PATCHES)
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	  echo "r14: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(R14_SRC) < $$patch > $(R14_SRC)/patch.log 2>&1 \
	    || { cat $(R14_SRC)/patch.log; echo "r14: $$patch does not apply"; exit 1; }; \
	  if grep -q -e 'offset' -e 'fuzz' $(R14_SRC)/patch.log; then cat $(R14_SRC)/patch.log; echo "r14: $$patch applies only with an offset"; exit 1; fi; \
	done
	touch $@

# Synthesis of 1.4's lane, with 1.4's lane constraints
R14_LANE_SDC := constraints/pli_lane_r14.sdc
R14_LANE_SYNTH := $(R14_LANE_DIR)/pli_lane.synth.v

.PHONY: r14-synth-lane r14-floorplan-lane r14-pins

r14-synth-lane: $(R14_LANE_SYNTH)

# The lane's own floorplan rule makes 1.4's floorplan in a make of its own, whose lane variables
# point at 1.4's folder. These rules would name the same files there, so they stand aside in it.
ifneq ($(LANE_DIR),$(R14_LANE_DIR))

$(R14_LANE_SYNTH): $(R14_STAMP) $(R14_LANE_SDC) tools/synth.tcl flow/platform.tcl
	$(call synthesize,pli_lane,$(R14_RTL),none,$(R14_LANE_SDC),$(R14_LANE_DIR))

# The floorplan session takes its constraints from SDC_FILE. The pin placer puts this netlist's pins
# elsewhere than 1.0's, so every signal pin then takes its shape from 1.0's floorplan, whose pins
# 1.2's final lane and the top keep. The lane's frozen table holds the result to 1.2's final DEF.
R14_PIN_REFERENCE = $(LANE_FLOORPLAN:.odb=.def)
# $(call r14_pin_section,DEF)
r14_pin_section = awk '/^PINS /{ inside = 1 } inside { print } /^END PINS/{ exit }' $(1)

r14-floorplan-lane: $(R14_LANE_SYNTH) $(LANE_FLOORPLAN)
	SDC_FILE=$(R14_LANE_SDC) $(MAKE) --no-print-directory LANE_DIR=$(R14_LANE_DIR) LANE_RTL="$(R14_RTL)" \
	  LANE_SDC=$(R14_LANE_SDC) LANE_SYNTH=$(R14_LANE_SYNTH) $(R14_LANE_DIR)/floorplan.odb
	$(call r14_pin_section,$(R14_PIN_REFERENCE)) > $(R14_LANE_DIR)/pins.reference
	$(call r14_pin_section,$(R14_LANE_DIR)/floorplan.def) > $(R14_LANE_DIR)/pins.floorplan
	cmp -s $(R14_LANE_DIR)/pins.reference $(R14_LANE_DIR)/pins.floorplan || $(MAKE) --no-print-directory r14-pins
	$(call r14_pin_section,$(R14_LANE_DIR)/floorplan.def) > $(R14_LANE_DIR)/pins.floorplan
	cmp $(R14_LANE_DIR)/pins.reference $(R14_LANE_DIR)/pins.floorplan
	echo "r14: the floorplan's signal pins are those of 1.0's floorplan"

r14-pins:
	$(call layout,flow/pli_lane_r14/pins.tcl,$(R14_LANE_DIR)/pins.log,RESULTS=$(R14_LANE_DIR) SDC_FILE=$(R14_LANE_SDC) \
	  PIN_REFERENCE=$(R14_PIN_REFERENCE))

endif

# Equivalence of 1.4's synthesized lane with its RTL
.PHONY: r14-eq-synth-lane

r14-eq-synth-lane: $(R14_LANE_SYNTH)
	$(call equivalence,pli_lane,$(R14_RTL),$(R14_LANE_SYNTH),$(R14_LANE_DIR),$(R14_LANE_DIR)/equivalence)
