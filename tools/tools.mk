SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SIM = poppy
EQUIV_JOB = tools/eqcheck.yaml

tool_versions = $(shell $(SYNTH) --version | head -1) / $(shell $(PNR) -version | head -1) / $(shell $(EQUIV) --version | head -1)

# synthesis, from tools/synth.tcl
define synth_run
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS)" TOP=$(TOP) \
	    RTL_FILES="$(SYNTH_RTL)" SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) KEEP_UNITS="$(KEEP_UNITS)" \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/log.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
endef

# layout, with the hooks that hold the layout tool's own commands
pnr_run = $(PNR) -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# equivalence of the placed netlist with the RTL, with scan_en held at 0 and
# the scan outputs taken off both sides
# the checker refuses paths through links, so it runs in the real folder
define equiv_run
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref/findings.txt -o $(EQUIV_DIR)/ref/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(PLACE_DIR)/placed.v $(EQUIV_DIR)/net/netlist.v scan_out
	sed -e "s|@TOP@|$(TOP)|; s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }
	tail -1 $(EQUIV_DIR)/run.log
endef

# unit benches of the core, run by the simulator: {files} is a file list, {top} the bench
SIM_UNIT = $(SIM) sim -f {files} --top {top}

# gate-level runs: the scan flush and the reset check, cells without their timing
SIM_NETLIST = $(SIM) sim -nospecify --threads 4 --build-threads 4 -f {files} --top {top}
SIM_RESET = $(SIM) sim -f {files} --top {top} -DFUNCTIONAL -nospecify --threads 1
