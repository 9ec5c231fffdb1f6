# Simulator commands

SIM_THREADS ?= 2

# run the project's simulations in Poppy, in four states
POPPY = poppy
POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS)

# $(call sim_run,TOP,SOURCES,LIBRARIES,PLUSARGS,LOG)
sim_run = $(POPPY) sim $(POPPY_FLAGS) --top $(1) $(2) $(addprefix -v ,$(3)) $(4) > $(5) 2>&1

# build the testbench in Verilator as sign-off does
VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS)

# $(call sim_build,TOP,DIR,SOURCES,LIBRARIES)
sim_build = $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(1) --Mdir $(2) -o $(1) $(3) $(addprefix -v ,$(4)) > $(2)/build.log 2>&1

# $(call sim_exec,BINARY,PLUSARGS,LOG)
sim_exec = $(1) $(2) > $(3) 2>&1

# pass when the bench's last line ahead of the simulator's closing report is BENCH PASS
sim_verdict = ! grep -q 'BENCH FAIL' $(1) && grep -v -e '^- ' -e '^poppy:' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
