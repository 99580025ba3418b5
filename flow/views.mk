# Settings of the hand-off views, read by the make include that builds them

# Corners and modes
# Each corner's model is written from the flow's libraries named here. The SRAMs have a typical
# view only, which serves every corner as in the layout settings.
VIEWS_CORNERS = ss tt ff
VIEWS_LIB_VARIABLES_ss = SLOW_LIB_FILES
VIEWS_LIB_VARIABLES_tt = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_LIB_VARIABLES_ff = FAST_LIB_FILES
VIEWS_MODES = func shift

# Abstract
# Obstructions stop at M8, the top layer of the block's grid, so that the top's mesh can cross
# the block on M9 and drop its vias onto the M8 supply pins. With M9 obstructed as well, the grid
# generator refuses to connect them (PDN-0006).
VIEWS_TOP_LAYER = M8

# The tap's pins stop 0.1 um short of the notch's edge. Each gets an open strip to the edge on its
# own layer, 0.072 um wider than the pin on each side: the router keeps the wide-metal spacing of
# M5 to an obstruction, and with less it found no access to the pins.
VIEWS_STRIP_REACH = 0.2
VIEWS_STRIP_CLEARANCE = 0.072

# Model against the block
# A model arc may be optimistic against the flat block by this much (ps), because the tables are
# read between index points at the 5 fF load and hold their values to 0.01 ps. Pessimism is
# reported and not held, since it costs the top margin and no failure.
VIEWS_MODEL_TOLERANCE = 2
