# Layout settings of rmsc for the OpenROAD flow scripts, by stage

export DESIGN_NAME = rmsc
export DESIGN_NICKNAME = rmsc
export PLATFORM = asap7

FLOW_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_SETTINGS)/floorplan_params.mk

# Libraries
# Synthesis maps to LVT and SLVT cells. LVT comes first, so that taps, fill and the clock tree take it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The SRAMs have a typical view only, so the same view serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars scan flops and clock gates. We need the scan flops free for sizing, and bar the
# plain flops instead, so that no repair brings one back after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFLQNx* DFFHQx4* DFFLQx4* \
                                 DFFASRHQNx1* DHLx* DLLx*

# Floorplan
# Our own script places the pins by edge right after the rows are made. Given as the footprint
# script, it also keeps the flow's pin placer from moving them at placement.
export FOOTPRINT_TCL = $(FLOW_SETTINGS)/pins.tcl
export POST_SYNTH_TCL = $(FLOW_SETTINGS)/constraints_check.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/taps.tcl
export PDN_TCL = $(FLOW_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)/floorplan_done.tcl

# Routing layers: signals on M2 to M7, the clock from M4, supply pins on M8
export FASTROUTE_TCL = $(FLOW_SETTINGS)/fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/budgets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/budgets_done.tcl
export POST_RESIZE_TCL = $(FLOW_SETTINGS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_done.tcl
export TNS_END_PERCENT = 100
# SLVT is held to a quarter of the cells, and synthesis sets the mix: repair keeps each cell's Vt.
export SKIP_VT_SWAP = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree builder's options (CTS_ARGS) stand with the router's make include in tools/.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_done.tcl
# SRAM clock pins arrive this much (ps, fast corner) ahead of the registers that drive them.
export SRAM_CLOCK_ADVANCE = 45
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# Hold margin (ps) at both corners, for the change from placed estimates to extraction
export HOLD_SLACK_MARGIN = 10

# Global routing
# A gcell edge over capacity after the last incremental route stops the flow (route.tcl).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)/route.tcl

# Detailed routing
export DETAILED_ROUTE_ARGS = -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/route_done.tcl

# Fill and final files
# Fillers alone: decap cells placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_done.tcl

# ECO round on the routed block (flow/eco.tcl), in ps
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 2
