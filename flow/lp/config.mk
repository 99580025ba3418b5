# Layout settings of the low-power level, rmsc_lp
# The final's settings, with its own tree steps, which keep each SRAM on its clock gate and hang
# the gate early.

LP_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_SETTINGS)/../final/config.mk
export LP_SETTINGS

# SRAM clock gates
# An ICGx5 drives the 25 fF pin and its wire within the view's limit. The gate's delay at the
# fast corner is the first guess of the hang point, and the best of SRAM_GATE_TRIES nets is kept.
# The buffer that drives a gate's branch is tried in each size of SRAM_CLOCK_BUFFERS. The advance
# is aimed 3 ps above the specification's 45 ps, since repair and legalization after the tree moved
# it by -2.2 to +12.6 ps.
export SRAM_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export SRAM_GATE_DELAY = 25
export SRAM_GATE_TRIES = 12
export SRAM_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE = 48

# Clock gates of one enable, merged within a tile up to a number of registers
export CLOCK_GATE_TILE = 25
export CLOCK_GATE_MERGE_LOADS = 48
export PRE_CTS_TCL = $(LP_SETTINGS)/cts.tcl
export POST_CTS_TCL = $(LP_SETTINGS)/cts_done.tcl
