# Scan shift simulation in Poppy, with cell models that gatesyn writes from the Liberty files

SCAN_DIR ?= $(LEVEL_BUILD)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/placed/rmsc.v

# Chain order
# The final revision stitches its chains at placement and orders them again after the clock tree,
# so its placed netlist follows scan_chains_placed.tsv and every later netlist scan_chains.tsv.
# scripts/scan_listing.py picks the listing that matches the netlist's traced scan links. A recipe
# takes the choice into a shell variable on its own, so that a failed choice stops the step.
SCAN_LISTINGS = $(wildcard $(PNR_RESULTS)/scan_chains_placed.tsv) $(PNR_RESULTS)/scan_chains.tsv
SCAN_CHAINS ?= $$($(PYTHON) scripts/scan_listing.py $(SCAN_NETLIST) $(SCAN_LISTINGS))
SCAN_THREADS ?= 4
SCAN_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SCAN_MODELS = $(SCAN_DIR)/cells.v rtl/models/ICGx1_ASAP7_75t_L.sv tb/scan/clock_gates.sv rtl/models/fakeram_256x128.sv \
	rtl/models/fakeram_256x64.sv
SCAN_SIM = poppy sim -f {filelist} --top {top} --timescale 1ns/1ps -nospecify \
	--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) {plusargs}
SCAN_BROKEN_CHAIN ?= 5

.PHONY: scan-shift scan-shift-bad

# Cell models without delays. The clock gate gets none from the Liberty, so its model is our own.
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	$(call need,gatesyn)
	@test -n "$(SCAN_LIBERTY)" || { echo "scan: no ASAP7 Liberty files under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(SCAN_LIBERTY)) -o $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(SCAN_DIR)/placed/rmsc.v: $(PNR_PLACED_DEF)
	$(call need,openroad)
	mkdir -p $(@D)
	DEF=$< VERILOG=$@ openroad -no_init -exit scripts/def_to_verilog.tcl > $@.log 2>&1 || \
	    { tail -20 $@.log; rm -f $@; exit 1; }

scan-shift: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	$(call need,poppy)
	chains=$(SCAN_CHAINS); \
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $$chains --models $(SCAN_MODELS) \
	    --out $(SCAN_DIR)/shift --command "$(SCAN_SIM)"

# Bad cases: the same simulation must fail on a copy of the netlist with two scan inputs of one chain
# swapped, and on a copy of the chain order with two neighbouring flops of that chain swapped. The
# second fails on the flop states alone, because the chain still shifts as long and as inverted.
scan-shift-bad: $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	$(call need,poppy)
	mkdir -p $(SCAN_DIR)/broken $(SCAN_DIR)/swapped
	chains=$(SCAN_CHAINS); \
	$(PYTHON) tests/cases/scan/break_chain.py $(SCAN_NETLIST) $$chains $(SCAN_DIR)/broken/rmsc.v \
	    --chain $(SCAN_BROKEN_CHAIN) --how swap
	chains=$(SCAN_CHAINS); status=0; \
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DIR)/broken/rmsc.v --chains $$chains \
	    --models $(SCAN_MODELS) --out $(SCAN_DIR)/broken/shift --command "$(SCAN_SIM)" \
	    > $(SCAN_DIR)/broken/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/broken/shift.log; \
	if [ $$status -eq 1 ] && grep -q "^SCAN SHIFT FAIL: .*chain $(SCAN_BROKEN_CHAIN) has [0-9]* mismatches" \
	    $(SCAN_DIR)/broken/shift.log; then \
	    echo "scan-shift-bad: the simulation failed on the broken chain $(SCAN_BROKEN_CHAIN), as it must"; \
	else \
	    echo "scan-shift-bad: the simulation did not catch the broken chain $(SCAN_BROKEN_CHAIN) (exit $$status)"; \
	    exit 1; \
	fi
	chains=$(SCAN_CHAINS); \
	$(PYTHON) tests/cases/scan/swap_order.py $$chains $(SCAN_DIR)/swapped/scan_chains.tsv \
	    --chain $(SCAN_BROKEN_CHAIN)
	status=0; \
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/swapped/scan_chains.tsv \
	    --models $(SCAN_MODELS) --out $(SCAN_DIR)/swapped/shift --command "$(SCAN_SIM)" \
	    > $(SCAN_DIR)/swapped/shift.log 2>&1 || status=$$?; \
	cat $(SCAN_DIR)/swapped/shift.log; \
	if [ $$status -eq 1 ] && grep -q "^SCAN SHIFT FAIL: .*chain $(SCAN_BROKEN_CHAIN) has 2 flops out of place" \
	        $(SCAN_DIR)/swapped/shift.log && \
	    ! grep -q "^SCAN SHIFT FAIL: .*chain $(SCAN_BROKEN_CHAIN) has [0-9]* mismatches" $(SCAN_DIR)/swapped/shift.log; then \
	    echo "scan-shift-bad: the simulation found the two swapped flops of chain $(SCAN_BROKEN_CHAIN) out of place, as it must"; \
	else \
	    echo "scan-shift-bad: the simulation did not find the swapped flops of chain $(SCAN_BROKEN_CHAIN) (exit $$status)"; \
	    exit 1; \
	fi
