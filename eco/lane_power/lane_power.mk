# Release 1.4: lane power recovered by clock gating
# 1.0's to 1.3's sources, scripts and databases are left as they are. 1.4 patches copies of 1.3's
# sources, builds a new lane in its own folder and signs off 1.3's top with the new lane's views.

R14_HOME := eco/lane_power
R14_SRC ?= build/r14_src
R14_STAMP := $(R14_SRC)/patched.stamp
R14_LANE_DIR ?= build/pli_lane_r14
R14_UNGATED_DIR ?= build/pli_lane_r14u

-include $(R14_HOME)/sources.mk
-include $(R14_HOME)/bench.mk
-include $(R14_HOME)/layout.mk
-include $(R14_HOME)/checks.mk
-include $(R14_HOME)/final.mk
