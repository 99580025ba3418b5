# Synthesis (gatesyn), equivalence (eqcheck) and the testbench in Poppy

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_DIR ?= build/synth
DESIGN_FILE ?= design.json
SYNTH_THREADS ?= 4
GRAD_TERMS ?=
EQUIV_DIR ?= $(LEVEL_BUILD)/equiv
NETLIST ?= $(SYNTH_DIR)/rmsc.v

# Synthesis

synth: $(SYNTH_DIR)/rmsc.v

# A change of GRAD_TERMS on make's command line rebuilds the netlist.
$(SYNTH_DIR)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "GRAD_TERMS=$(GRAD_TERMS)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/rmsc.v: tools/synth.tcl constraints/func.sdc $(DESIGN_FILE) $(RTL_FILES) $(SYNTH_DIR)/parameters.txt
	$(call need,gatesyn)
	$(if $(RTL_FILES),,$(error $(DESIGN_FILE) lists no RTL files))
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rmsc.v $(SYNTH_DIR)/synth.log
	gatesyn tools/synth.tcl $(SYNTH_DIR) "$(GRAD_TERMS)" $(SYNTH_THREADS) constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-04[012]' $(SYNTH_DIR)/synth.log || { echo "synth: the log has no timing summary"; exit 1; }
	$(PYTHON) scripts/cell_mix.py $@ $(CELL_MIX_ARGS) | tee $(SYNTH_DIR)/cell_mix.txt

# Equivalence of a netlist with the RTL (NETLIST=..., the synthesized one by default).
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. Only exit 0 is a pass: 2 means no answer.

equiv: $(SYNTH_DIR)/rmsc.v
	$(call need,gatesyn eqcheck)
	@test -f "$(NETLIST)" || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top rmsc $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	    $(if $(GRAD_TERMS),-G GRAD_TERMS=$(GRAD_TERMS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) scripts/strip_ports.py $(NETLIST) $(EQUIV_DIR)/in/net.v --top rmsc --port scan_out \
	    --drop-cell 'TAPCELL*' --drop-cell 'FILLER*' --drop-cell 'DECAP*'
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed "s|@LIBERTY@|$(shell sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd,)|" tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && status=0 && { timeout 1500 eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    { grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; } && \
	    test $$status -eq 0 || { echo "eqcheck: $(NETLIST) is not proved equal to the RTL (exit $$status)"; exit 1; }

# The testbench's runs in the simulator, each compiled and run at once

sim-poppy: $(DESIGN_FILE)
	$(call need,poppy)
	$(PYTHON) scripts/run_bench.py --out $(LEVEL_BUILD)/sim-poppy --models $(MODELS) \
	    --command "poppy sim -f {filelist} --top {top} --seed 1 {plusargs}"

.PHONY: synth equiv sim-poppy FORCE
