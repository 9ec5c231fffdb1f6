# Release 1.5 lane: 1.4's flow on 1.5's RTL, with 1.0's pins and the new port-event pins
# The lane flow of 1.4 runs in a sub-make whose 1.4 folders, sources and constraints are 1.5's. The
# sources are made first and held as they are, so the sub-make never patches them by 1.4's list.

R15_LANE_DIR ?= build/pli_lane_r15
R15_LANE_SDC := constraints/pli_lane_r15.sdc
R15_LANE_FINAL_DIR := $(R15_LANE_DIR)/final
R15_CHECKS_DIR ?= build/r15_checks
R15_PIN_REFERENCE := $(R15_LANE_DIR)/pins.r15.def
R15_PINS_ADDED := flow/pli_lane_r15/pins_added.def

R15_LANE_MAKE = $(MAKE) --no-print-directory R14_SRC=$(R15_SRC) R14_LANE_DIR=$(R15_LANE_DIR) R14_LANE_SDC=$(R15_LANE_SDC) \
  R14_PIN_REFERENCE=$(R15_PIN_REFERENCE) R14_CHECKS_DIR=$(R15_CHECKS_DIR) -o $(R15_STAMP)

.PHONY: r15-lane-pins r15-lane-layout r15-synth-lane r15-floorplan-lane r15-lane r15-final-lane

# 1.0's signal pins, and the new pins on the free part of the top edge beyond them
r15-lane-pins: $(R15_PIN_REFERENCE)

$(R15_PIN_REFERENCE): $(LANE_FLOORPLAN) $(R15_PINS_ADDED) scripts/pin_reference.py
	mkdir -p $(R15_LANE_DIR)
	$(PYTHON) scripts/pin_reference.py --def $(LANE_FLOORPLAN:.odb=.def) --add $(R15_PINS_ADDED) --out $@

r15-synth-lane: r15-sources
	$(R15_LANE_MAKE) r14-synth-lane

r15-floorplan-lane: r15-synth-lane $(R15_PIN_REFERENCE)
	$(R15_LANE_MAKE) r14-floorplan-lane

r15-lane: r15-floorplan-lane
	$(R15_LANE_MAKE) r14-lane

r15-final-lane: r15-lane
	$(R15_LANE_MAKE) r14-final-lane

r15-lane-layout: r15-final-lane
