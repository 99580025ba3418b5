# Place and route with laypnr on the OpenROAD flow scripts (platform asap7): floorplan and place

PNR_RUN ?= pnr
PNR_NETLIST ?= build/synth/rmsc.v
PNR_SDC ?= constraints/func.sdc
PNR_THREADS ?= 4
PNR_ROUTER ?= /usr/local/bin/laypnr

PNR_WORK := $(abspath build/$(PNR_RUN))
PNR_RESULTS := $(PNR_WORK)/results/asap7/rmsc/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/rmsc/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/rmsc/base
PNR_FLOORPLAN_DEF := $(PNR_RESULTS)/2_floorplan.def
PNR_PLACED_DEF := $(PNR_RESULTS)/3_place.def

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(abspath flow/stages.mk) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_ROUTER) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC))

.PHONY: floorplan place floorplan_check

# Netlist and constraints into the flow
# The flow would run its own synthesis ahead of these files. Its stamps are written first, so
# that they are older than the copies, and the flow restarts from the netlist only when it changed.
# The SDC is read through a line that sources it in place, because it sources its neighbours.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC) $(wildcard constraints/*)
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	echo "netlist from synthesis" > $(PNR_RESULTS)/clock_period.txt
	touch $(PNR_RESULTS)/1_1_yosys_canonicalize.rtlil
	echo "source $(abspath $(PNR_SDC))" > $(PNR_RESULTS)/1_2_yosys.sdc
	cp $(PNR_NETLIST) $@

floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) floorplan

# Global routing as a congestion estimate, and a picture of the placed design
# The router draws no picture, so the open tool draws one from the DEF.
place: floorplan
	$(PNR_FLOW) place
	if [ ! -e $(PNR_REPORTS)/3_congestion.rpt ] || [ $(PNR_RESULTS)/3_place.odb -nt $(PNR_REPORTS)/3_congestion.rpt ]; then \
		$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion; fi
	if [ ! -e $(PNR_REPORTS)/3_place.png ] || [ $(PNR_PLACED_DEF) -nt $(PNR_REPORTS)/3_place.png ]; then \
		QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
			RUN_LOG_NAME_STEM=3_picture OPENROAD_EXE=$$(command -v openroad); fi

floorplan_check: $(PNR_PLACED_DEF)
	python3 checks/floorplan_check.py --def $(PNR_PLACED_DEF) --params flow/floorplan_params.tcl \
		--settings flow/config.mk
