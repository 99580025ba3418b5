# Layout settings of the final revision, rmsc_final
# The base's settings, which it was signed off with, and the changes below. The floorplan (outline,
# pins, macros, grid) is the base's own script with the base's parameters, so it comes out the same.

FINAL_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FINAL_SETTINGS)/../config.mk
export FINAL_SETTINGS

# Global routing
# The platform's adjustment, a quarter of every layer, M6 included.
export FASTROUTE_TCL = $(PLATFORM_DIR)/fastroute.tcl
