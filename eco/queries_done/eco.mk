# Release 1.1: QUERIES_DONE as a functional ECO on the routed top of 1.0
# 1.0's sources, scripts and databases are left as they are. The ECO patches copies of the sources
# in its own build folder and changes a copy of 1.0's final top.

ECO_NAME := rila_pli_eco1
ECO_DIR ?= build/$(ECO_NAME)
ECO_HOME := eco/queries_done

include $(ECO_HOME)/sources.mk
-include $(ECO_HOME)/layout.mk
-include $(ECO_HOME)/checks.mk
