# Layout settings of the final revision, rmsc_final
# The base's settings, which it was signed off with, and the changes below. The outline, pins and
# macros are the base's own script with the base's parameters, so they come out the same. The
# power grid is the base's with three more M5 straps over the channels' west rail ends.

FINAL_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FINAL_SETTINGS)/../config.mk
export FINAL_SETTINGS

# Libraries
# Timing-driven global placement sizes registers across Vt whatever SKIP_VT_SWAP says, and with the
# banks fenced it made 260 scan flops SLVT, for which synthesis and the equivalence check load no
# view. Scan flops stay LVT, as synthesis made them.
override export DONT_USE_CELLS += SDFHx*_ASAP7_75t_SL SDFLx*_ASAP7_75t_SL

# Power grid
# The base's grid with M5 straps over the channels' west rail ends, and the check of their stacks
export PDN_TCL = $(FINAL_SETTINGS)/pdn.tcl
export POST_PDN_TCL = $(FINAL_SETTINGS)/floorplan_done.tcl

# Floorplan budgets over the base's parameters, for the placement hook and the floorplan check
FLOORPLAN_BUDGETS = $(FINAL_SETTINGS)/floorplan_budgets.tcl

# Placement
# Each bank's cells are fenced into the whole of its half of the pin channel (55 of the row's 110
# sites, 2.97 um), along its SRAM, over every row; a bank takes about 200 um2 of the half's 249.
# The fences hold through global and detailed placement and are released before the clock tree,
# so that the tree and repair use the room left between the banks' cells. Kept through the tree,
# full strips made the tree builder put the banks' clock buffers east of the wall (seven times the
# clock wire, global routing far over capacity), and with those buffers joining the groups the
# strips overflowed (DPL-0036, 27,520 sites short).
export BANK_REGION_SITES = 55
export BANK_REGION_ROWS = 1 0
export BANK_REGION_CELLS = *
export BANK_REGION_KEEP = 0
export PRE_GLOBAL_PLACE_TCL = $(FINAL_SETTINGS)/budgets.tcl

# Spare cells, about 1% of the cells, sized in the specification's spare plan: a grid of sets with
# a flop over the middle and the north strip (where every other set is on pclk), sets at the input
# stage's corner over SPARE_INPUT_SPAN um, SPARE_BANK_SETS in each bank strip, and two flops
# beside the register of each single-bit port named with its domain
export SPARE_MIDDLE_GRID = 5 4
export SPARE_NORTH_GRID = 2 3
export SPARE_INPUT_SETS = 2
export SPARE_INPUT_SPAN = 20
export SPARE_BANK_SETS = 3
export SPARE_PORTS = irq pclk s_axis_tready clk m_axis_tvalid clk
export POST_GLOBAL_PLACE_TCL = $(FINAL_SETTINGS)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(FINAL_SETTINGS)/detail_place_start.tcl

# Clock tree
# Mean clock arrival (ps, slow and fast corner) of the registers at the functional ports in the
# base's run pnr at the end of the tree stage, on global-route estimates; routed, that run reads
# clk 262.9 and 159.6 ps. The final's tree gets the chain of up to two root buffers of these
# sizes that comes nearest at both corners.
export PORT_CLOCK_ARRIVAL = clk 279.5 171.6 pclk 146.7 84.3
export ROOT_DELAY_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                            BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export ROOT_DELAY_STAGES = 2
export ARRIVAL_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
# Clock gates that drive their registers straight are sized up to hold their clock-pin slew (ps,
# slow corner) to the base's worst.
export CLOCK_GATE_SLEW = 40
export CLOCK_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export PRE_CTS_TCL = $(FINAL_SETTINGS)/cts.tcl
export POST_CTS_TCL = $(FINAL_SETTINGS)/cts_done.tcl

# Global routing
# The platform's adjustment, a quarter of every layer, M6 included.
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FINAL_SETTINGS)/route_start.tcl

# Decap ahead of global routing, in the amount by region that the specification states, in pF
# A cell's capacitance is the table's estimate at the typical corner without layout parasitics,
# the lower of its two figures.
export DECAP_TARGET_PF = middle 10.4 north 1.0 channels 0.03
export DECAP_CELL = DECAPx4_ASAP7_75t_L
export DECAP_CELLS = DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L \
                     DECAPx10_ASAP7_75t_L
export DECAP_CAPACITANCE_TABLE ?= $(FINAL_SETTINGS)/decap_capacitance.tsv
export DECAP_CAPACITANCE_COLUMN = c_schematic_ff
export DECAP_CAPACITANCE_CORNER = TT
export DECAP_BIN = 5
export DECAP_GAP_RESERVE = 4
export DECAP_ROW_REACH = 20
export POST_GLOBAL_ROUTE_TCL = $(FINAL_SETTINGS)/route.tcl
