# Place and route with laypnr on the OpenROAD flow scripts (platform asap7)

PNR_RUN ?= pnr
PNR_CONFIG ?= flow/config.mk
PNR_NETLIST ?= $(SYNTH_DIR)/rmsc.v
PNR_SDC ?= constraints/func.sdc
PNR_THREADS ?= 4
PNR_ROUTER ?= /usr/local/bin/laypnr
PNR_ECO_PARASITICS ?= build/signoff-be/parasitics

# Clock tree options
# They replace the flow's own options of clock_tree_synthesis. Without -max_skew laypnr's tree
# builder spends skew on timing, and the port registers must stay within 30 ps of the mean
# arrival. A bound of 20 ps made the tree one level deeper, with 16 ps more latency and no fewer
# hold buffers on the scan links (run pnr_be2). BUFx4f to BUFx16f keep the clock-pin slew near
# 32 ps at the slow corner. A change here does not restart the flow: run it from a new PNR_RUN.
PNR_CTS_ARGS ?= -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-max_skew 30

PNR_WORK := $(abspath build/$(PNR_RUN))
PNR_RESULTS := $(PNR_WORK)/results/asap7/rmsc/base
PNR_REPORTS := $(PNR_WORK)/reports/asap7/rmsc/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/rmsc/base
PNR_FLOORPLAN_DEF := $(PNR_RESULTS)/2_floorplan.def
PNR_PLACED_DEF := $(PNR_RESULTS)/3_place.def
PNR_ROUTED_DEF := $(PNR_RESULTS)/6_final.def

PNR_STAGES ?=
PNR_ECO_SCRIPT ?= flow/eco.tcl

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(abspath flow/stages.mk) \
	$(addprefix -f ,$(abspath $(PNR_STAGES))) \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_ROUTER) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	RMSC_SDC=$(abspath $(PNR_SDC)) CTS_ARGS='$(PNR_CTS_ARGS)'

.PHONY: floorplan place floorplan_check cts route final eco

# Netlist and constraints into the flow
# The flow would run its own synthesis ahead of these files. Its stamps are written first, so
# that they are older than the copies. Each file is replaced only where its content changed, so
# the flow restarts from the netlist only when the netlist did, whatever the files' dates.
# The SDC is read through a line that sources it in place, because it sources its neighbours.
pnr_update = { cmp -s $(1) $(2) || cp $(1) $(2); }
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(PNR_SDC) $(wildcard constraints/*)
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	test -e $(PNR_RESULTS)/clock_period.txt || echo "netlist from synthesis" > $(PNR_RESULTS)/clock_period.txt
	test -e $(PNR_RESULTS)/1_1_yosys_canonicalize.rtlil || touch $(PNR_RESULTS)/1_1_yosys_canonicalize.rtlil
	echo "source $(abspath $(PNR_SDC))" > $(PNR_RESULTS)/1_2_yosys.sdc.new
	$(call pnr_update,$(PNR_RESULTS)/1_2_yosys.sdc.new,$(PNR_RESULTS)/1_2_yosys.sdc)
	rm $(PNR_RESULTS)/1_2_yosys.sdc.new
	$(call pnr_update,$(PNR_NETLIST),$@)

floorplan: $(PNR_RESULTS)/1_2_yosys.v
	$(PNR_FLOW) floorplan

# Global routing as a congestion estimate, and a picture of the placed design
# The router draws no picture, so the open tool draws one from the DEF. The router writes its
# congestion report only where an edge is over capacity, so the log is the stamp.
place: floorplan
	$(PNR_FLOW) place
	if [ ! -e $(PNR_LOGS)/3_congestion.log ] || [ $(PNR_RESULTS)/3_place.odb -nt $(PNR_LOGS)/3_congestion.log ]; then \
		$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion; fi
	if [ ! -e $(PNR_REPORTS)/3_place.png ] || [ $(PNR_PLACED_DEF) -nt $(PNR_REPORTS)/3_place.png ]; then \
		QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
			RUN_LOG_NAME_STEM=3_picture OPENROAD_EXE=$$(command -v openroad); fi

floorplan_check: $(PNR_PLACED_DEF)
	python3 checks/floorplan_check.py --stage placed --def $(PNR_PLACED_DEF) --params flow/floorplan_params.tcl \
		--settings $(PNR_CONFIG)

# Clock tree, routing and the final files
# Each target asks the flow for its last stage; the flow's own stamps and the hook dependencies
# in flow/stages.mk restart it from the first stage whose inputs changed.
cts: place
	$(PNR_FLOW) cts

route: cts
	$(PNR_FLOW) route

final: route
	$(PNR_FLOW) finish
	if [ ! -e $(PNR_REPORTS)/6_final.png ] || [ $(PNR_ROUTED_DEF) -nt $(PNR_REPORTS)/6_final.png ]; then \
		QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) PICTURE_STAGE=6_final \
			RUN_LOG_NAME_STEM=6_picture OPENROAD_EXE=$$(command -v openroad); fi

# ECO round on the routed block, with the sign-off's parasitics where they are newer than the DEF
# The round leaves the final files alone on a clean block. Where it repaired, it leaves a marker,
# and the GDS and the picture are made again.
eco: final
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath $(PNR_ECO_SCRIPT)) RUN_LOG_NAME_STEM=7_eco \
		ECO_PARASITICS=$(abspath $(PNR_ECO_PARASITICS))
	if [ -e $(PNR_RESULTS)/7_eco.changed ]; then \
		$(PNR_FLOW) do-gds && \
		QT_QPA_PLATFORM=offscreen $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) PICTURE_STAGE=6_final \
			RUN_LOG_NAME_STEM=7_picture OPENROAD_EXE=$$(command -v openroad) && \
		rm $(PNR_RESULTS)/7_eco.changed; fi
