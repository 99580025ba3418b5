# Layout settings of release 1.2, rmsc_final_m1
# The final's settings, which its start block was made with, and the change list of the
# metal-only stage.

FINAL_M1_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FINAL_M1_SETTINGS)/../final/config.mk

export ECO_CHANGES = $(abspath $(FINAL_M1_SETTINGS)/changes.tsv)
