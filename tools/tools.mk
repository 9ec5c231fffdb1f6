# Tool commands for synthesis, layout and equivalence

SYNTH_THREADS ?= 2
LAYOUT_THREADS ?= 4

SYNTH := gatesyn
LAYOUT := laypnr
EQUIV := eqcheck

# Synthesis of one level
# $(call synthesize,top,sources,black boxes,sdc,folder)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_BLACKBOX="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
	  SYNTH_THREADS=$(SYNTH_THREADS) SIGNOFF_MODE=func \
	  $(SYNTH) --run-record $(5)/synth.run.json tools/synth.tcl > $(5)/synth.log 2>&1 \
	  || { tail -30 $(5)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(5)/synth_results.txt
	test -s $(5)/synth.log
	if grep -E 'SDC-00[2-6]' $(5)/synth.log | grep -v 'tools/synth.tcl'; then \
	  echo "synthesis: the constraints did not read cleanly"; exit 1; fi
endef

# One layout session
# $(call layout,script,log,variables)
# Fails on the script's own error and on any constraint whose query matched nothing.
define layout
	$(3) $(LAYOUT) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
	  || { grep -E 'Error|ERROR|check:|flow:|place:' $(2) | tail -40; exit 1; }
	grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(2); \
	  test $$? -eq 1 || { echo "layout: a constraint matches nothing, or $(2) is unreadable"; exit 1; }
	grep -E '^(flow|check|scan|place|floorplan|views|modes): ' $(2) | tail -30
endef

# A layout session that must stop on a bad case
# $(call layout_fails,script,log,variables)
define layout_fails
	if $(3) $(LAYOUT) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null 2>&1; then \
	  echo "$(1) ran through, but must stop"; exit 1; fi
	grep -E '^(check|case): ' $(2) | tail -6
endef

# Equivalence of a placed netlist with the RTL
# $(call equivalence,top,sources,netlist,synthesis folder,work folder)
define equivalence
	tools/equivalence.sh $(1) "$(2)" $(3) $(4) $(5)
endef
