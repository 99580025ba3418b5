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

# Equivalence of a netlist with the synthesized netlist (NETLIST=..., REFERENCE=...). Both sides
# are gates, so the word cells of the RTL reference are off. The final revision's RTL reference
# ends without an answer (no relation for the registers that synthesis dropped or merged), so its
# placed netlist is compared with its synthesized one here, and with the RTL only by the sign-off.

REFERENCE ?= $(SYNTH_DIR)/rmsc.v
EQUIV_GATES_DIR ?= $(LEVEL_BUILD)/equiv-gates

equiv-gates: $(SYNTH_DIR)/rmsc.v
	$(call need,eqcheck)
	@test -f "$(NETLIST)" || { echo "equiv-gates: no netlist $(NETLIST)"; exit 1; }
	rm -rf $(EQUIV_GATES_DIR)
	mkdir -p $(EQUIV_GATES_DIR)/in
	$(PYTHON) scripts/strip_ports.py $(REFERENCE) $(EQUIV_GATES_DIR)/in/ref.v --top rmsc --port scan_out \
	    --drop-cell 'TAPCELL*' --drop-cell 'FILLER*' --drop-cell 'DECAP*'
	$(PYTHON) scripts/strip_ports.py $(NETLIST) $(EQUIV_GATES_DIR)/in/net.v --top rmsc --port scan_out \
	    --drop-cell 'TAPCELL*' --drop-cell 'FILLER*' --drop-cell 'DECAP*'
	grep -m1 'generated-by' $(SYNTH_DIR)/rmsc.v > $(EQUIV_GATES_DIR)/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIV_GATES_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(shell sed "s/.*/'&'/" $(SYNTH_DIR)/liberty.txt | paste -sd,)|" \
	    -e 's/^coarse_cells: true/coarse_cells: false/' tools/eqcheck/job.yaml > $(EQUIV_GATES_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_GATES_DIR))" && status=0 && { timeout 1500 eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && \
	    { grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; } && \
	    echo "exit $$status" > status.txt && \
	    test $$status -eq 0 || { echo "eqcheck: $(NETLIST) is not proved equal to $(REFERENCE) (exit $$status)"; exit 1; }

# The same on a copy whose buffer on m_axis_tvalid inverts must end in a found difference (exit 1).
equiv-gates-bad: $(SYNTH_DIR)/rmsc.v
	@test -f "$(NETLIST)" || { echo "equiv-gates-bad: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(LEVEL_BUILD)/equiv-gates-bad
	$(PYTHON) tests/cases/equiv/invert_port.py $(NETLIST) $(LEVEL_BUILD)/equiv-gates-bad/rmsc.v --port m_axis_tvalid
	status=0; $(MAKE) --no-print-directory equiv-gates NETLIST=$(LEVEL_BUILD)/equiv-gates-bad/rmsc.v \
	    EQUIV_GATES_DIR=$(LEVEL_BUILD)/equiv-gates-bad/run > $(LEVEL_BUILD)/equiv-gates-bad/check.log 2>&1 || status=$$?; \
	grep -h 'Verdict\|^eqcheck:' $(LEVEL_BUILD)/equiv-gates-bad/check.log || true; \
	if [ $$status -ne 0 ] && grep -q '^exit 1$$' $(LEVEL_BUILD)/equiv-gates-bad/run/status.txt 2>/dev/null; then \
	    echo "equiv-gates-bad: the inverted port buffer was found, as it must be"; \
	else echo "equiv-gates-bad: the inverted port buffer was not found (make exit $$status)"; exit 1; fi

# The testbench's runs in the simulator, each compiled and run at once

sim-poppy: $(DESIGN_FILE)
	$(call need,poppy)
	$(PYTHON) scripts/run_bench.py --out $(LEVEL_BUILD)/sim-poppy --models $(MODELS) \
	    --command "poppy sim -f {filelist} --top {top} --seed 1 {plusargs}"

.PHONY: synth equiv equiv-gates equiv-gates-bad sim-poppy FORCE
