# Settings of the hand-off views, read by the make include that builds them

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
