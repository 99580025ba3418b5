# Every bench run of the level on a gate netlist in Poppy, four states from X
# Each test of a run's list simulates on its own from power-up (--split), so that the 13 ns
# pclk list, which ran past 6,000 s as one simulation, runs side by side. The list starts from
# its end, where the long 13 ns runs stand.

FOURSTATE_OUT = $(or $(OUT),$(LEVEL_BUILD)/fourstate)
FOURSTATE_BENCH ?= $(BENCH_FILES)
FOURSTATE_MACROS ?= rtl/models/fakeram_256x128.sv rtl/models/fakeram_256x64.sv
FOURSTATE_JOBS ?= 6
FOURSTATE_THREADS ?= 2
FOURSTATE_SECONDS ?= 6000

# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so
# each model is copied under both names; the UDPs in them are guarded by `ifdef and compile once.
FOURSTATE_KIT_FILES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
FOURSTATE_CELLS = $(FOURSTATE_OUT)/cells/asap7_L.v $(FOURSTATE_OUT)/cells/asap7_SL.v

# Flops that match FOURSTATE_RANDOM_START (a grep pattern on the netlist's instance names) start
# at random two-state values, and all others from X. The default takes the 60 flops of the word
# above (u_direction.above_word), which no read loads before the second row after power-up. The
# first row adds no penalty, so both sides of each direction select carry the same score, but the
# AND-OR cells that build the select still give X for an unknown select. Set it empty for a run
# from X throughout.
FOURSTATE_RANDOM_START ?= ^u_direction\.above_word\[

FOURSTATE_TOP = $(shell $(PYTHON) scripts/design.py bench.top)
FOURSTATE_TIMESCALE = $(shell $(PYTHON) scripts/design.py bench.timescale)
FOURSTATE_SIM = poppy sim -f $(FOURSTATE_OUT)/files.f --top $(FOURSTATE_TOP) --timescale $(FOURSTATE_TIMESCALE) \
	-nospecify --seed 1 --threads $(FOURSTATE_THREADS) --build-threads $(FOURSTATE_THREADS)

# The simulator's own lines, for the check: reports of $error and $fatal with their place on the
# next line, and the compile's warnings and notes. Any other line must be one the bench prints.
FOURSTATE_LINES = --error-line '^(?:ERROR|FATAL): \S+:\d+: (.*)$$' --error-line '^poppy: (?:error|fatal): (.*)$$' \
	--other-line '^(?:WARNING|INFO): \S+:\d+: ' --other-line '^\s+Time: \d+\s+Scope: \S+$$' \
	--other-line '^\S+:\d+: warning: ' --other-line '^poppy: note: '
FOURSTATE_CHECK = $(PYTHON) checks/fourstate_check.py --design $(DESIGN_FILE) --split --out $(FOURSTATE_OUT) \
	--bench $(FOURSTATE_BENCH) $(FOURSTATE_LINES) | tee $(FOURSTATE_OUT)/verdict.txt

.PHONY: fourstate fourstate-check

fourstate: $(DESIGN_FILE) $(FOURSTATE_BENCH)
	$(call need,poppy)
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || { echo "fourstate: no netlist '$(NETLIST)' (NETLIST=...)"; exit 1; }
	@test -n "$(FOURSTATE_KIT_FILES)" || { echo "fourstate: no ASAP7 cell models under $(FLOW_HOME)"; exit 1; }
	@top=$$($(PYTHON) scripts/design.py top); grep -q "^module $$top *(" $(NETLIST) || \
	    { echo "fourstate: $(NETLIST) has no module $$top, the top of $(DESIGN_FILE) (LEVEL=$(LEVEL))"; exit 1; }
	mkdir -p $(FOURSTATE_OUT)/cells
	rm -f $(FOURSTATE_OUT)/*.log $(FOURSTATE_OUT)/*.status $(FOURSTATE_OUT)/runs.tsv $(FOURSTATE_OUT)/random_start.txt
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(FOURSTATE_KIT_FILES) > $(FOURSTATE_OUT)/cells/asap7_L.v
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(FOURSTATE_KIT_FILES) > $(FOURSTATE_OUT)/cells/asap7_SL.v
	printf '%s\n' $(FOURSTATE_CELLS) $(FOURSTATE_MACROS) $(NETLIST) $(FOURSTATE_BENCH) > $(FOURSTATE_OUT)/files.f
	$(PYTHON) checks/fourstate_check.py --design $(DESIGN_FILE) --split --list > $(FOURSTATE_OUT)/runs.tsv
	@echo "fourstate: $$(wc -l < $(FOURSTATE_OUT)/runs.tsv) runs of $(NETLIST), $(FOURSTATE_JOBS) at a time"
	@random_start=(); \
	if [ -n "$(FOURSTATE_RANDOM_START)" ]; then \
	    grep -oE '^ *[A-Za-z0-9_]+ +\\\S+' $(NETLIST) | sed -E 's/^ *\S+ +\\//' \
	        | grep -E '$(FOURSTATE_RANDOM_START)' > $(FOURSTATE_OUT)/random_start.txt || true; \
	    test -s $(FOURSTATE_OUT)/random_start.txt || \
	        { echo "fourstate: no instance of $(NETLIST) matches '$(FOURSTATE_RANDOM_START)'"; exit 1; }; \
	    echo "fourstate: $$(wc -l < $(FOURSTATE_OUT)/random_start.txt) flops start at random values"; \
	    random_start=(--two-state=random:1); \
	    while read -r flop; do random_start+=(--two-state-scope "$(FOURSTATE_TOP).dut.$$flop"); done \
	        < $(FOURSTATE_OUT)/random_start.txt; \
	fi; \
	while IFS=$$'\t' read -r name plusargs; do \
	    while [ $$(jobs -rp | wc -l) -ge $(FOURSTATE_JOBS) ]; do wait -n || true; done; \
	    { started=$$(date +%s%N); status=0; \
	      timeout --kill-after=30 $(FOURSTATE_SECONDS) $(FOURSTATE_SIM) "$${random_start[@]}" $$plusargs \
	          > $(FOURSTATE_OUT)/$$name.log 2>&1 || status=$$?; \
	      echo "exit $$status milliseconds $$(( ($$(date +%s%N) - started) / 1000000 ))" > $(FOURSTATE_OUT)/$$name.status; \
	    } & \
	done < <(tac $(FOURSTATE_OUT)/runs.tsv); \
	wait; \
	echo "fourstate: logs and times in $(FOURSTATE_OUT)"
	$(FOURSTATE_CHECK)

# The logs of an earlier run judged again, as they stand
fourstate-check:
	$(FOURSTATE_CHECK)

