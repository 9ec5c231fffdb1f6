# Release 1.5: a fill beat is judged stray in the cycle that the fill port takes it
# 1.0's to 1.4's sources, scripts and databases are left as they are. 1.5 patches copies of 1.4's
# sources, lays out the lane anew with its port-event pins, and changes 1.3's final top by an ECO.

R15_HOME := eco/stray_fill
R15_SRC ?= build/r15_src
R15_STAMP := $(R15_SRC)/patched.stamp

-include $(R15_HOME)/sources.mk
-include $(R15_HOME)/bench.mk
-include $(R15_HOME)/lane.mk
-include $(R15_HOME)/layout.mk
-include $(R15_HOME)/checks.mk
