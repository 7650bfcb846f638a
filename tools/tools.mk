SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SIM = poppy
EQUIV_JOB = tools/eqcheck.yaml

tool_versions = $(shell $(SYNTH) --version | head -1) / $(shell $(PNR) -version | head -1) / $(shell $(EQUIV) --version | head -1)

# synthesis, from tools/synth.tcl
define synth_run
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS)" TOP=$(TOP) \
	    RTL_FILES="$(SYNTH_RTL)" SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) KEEP_UNITS="$(KEEP_UNITS)" SYNTH_LIKE="$(SYNTH_LIKE)" \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/log.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
endef

# synthesis fully like a release whose layout a functional change patches: a
# first build with the release's choices (SYNTH_LIKE), then like_choices.py
# gives the operators whose keys moved the release's choices by position, and
# the second build, with that file, is the netlist; it must build every
# operator so
define synth_like_run
	$(if $(SYNTH_LIKE),,$(error synth_like_run needs SYNTH_LIKE))
	rm -rf $(SYNTH_DIR)/first && mkdir -p $(SYNTH_DIR)/first
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS)" TOP=$(TOP) \
	    RTL_FILES="$(SYNTH_RTL)" SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR)/first KEEP_UNITS="$(KEEP_UNITS)" SYNTH_LIKE="$(SYNTH_LIKE)" \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/first/log.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/first/log.txt; exit 1; }
	grep -h "FLOW-063" $(SYNTH_DIR)/first/log.txt
	python3 tools/like_choices.py $(SYNTH_LIKE) $(SYNTH_DIR)/first/choices.txt -o $(SYNTH_DIR)/like.txt --report $(SYNTH_DIR)/like_report.txt
	env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS)" TOP=$(TOP) \
	    RTL_FILES="$(SYNTH_RTL)" SDC=constraints/func.sdc SYNTH_OUT=$(SYNTH_DIR) KEEP_UNITS="$(KEEP_UNITS)" SYNTH_LIKE=$(SYNTH_DIR)/like.txt \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/log.txt 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
	grep -h "FLOW-063" $(SYNTH_DIR)/log.txt | tee $(SYNTH_DIR)/like_built.txt
	grep -Eq "\] ([0-9]+) of \1 operators are built" $(SYNTH_DIR)/like_built.txt \
	    || { echo "synthesis: not every operator was built as $(SYNTH_DIR)/like.txt tells"; exit 1; }
endef

# like_choices.py on bad inputs made from two choices files, $(1) of the
# release and $(2) of a first build like it, in folder $(3): a line cut short,
# an operator with new keys and no partner, a moved operator of another shape,
# another cover line and none; each must fail with its message
define like_choices_mutants
	rm -rf $(3) && mkdir -p $(3)
	python3 tools/like_choices.py $(1) $(2) -o $(3)/good.txt
	python3 -c 'import sys; \
	    old = {" ".join(l.split()[:2]) for l in open(sys.argv[1])}; lines = open(sys.argv[2]).read().splitlines(); out = sys.argv[3]; \
	    moved = next(i for i, l in enumerate(lines) if " ".join(l.split()[:2]) not in old); \
	    write = lambda name, rows: open(f"{out}/{name}.txt", "w").write("\n".join(rows) + "\n"); \
	    write("cut", lines[:2] + [lines[2][:30]] + lines[3:]); \
	    write("extra", lines[:-1] + ["0123456789abcdef 0123456789abcdef " + lines[0].split(" ", 2)[2], lines[-1]]); \
	    w = lines[moved].split(" "); w[2] = "%x" % (int(w[2], 16) + 1); \
	    write("shape", lines[:moved] + [" ".join(w)] + lines[moved + 1:]); \
	    write("cover", lines[:-1] + [lines[-1] + "0"]); \
	    write("nocover", lines[:-1])' $(1) $(2) $(3)
	status=0; for bad in cut:not.an.operator.line extra:no.plain.pairing shape:has.shape cover:cover.lines.differ nocover:no.cover.line; do \
	    name=$${bad%%:*}; says=$${bad#*:}; \
	    if python3 tools/like_choices.py $(1) $(3)/$$name.txt -o $(3)/$$name.out > $(3)/$$name.log 2>&1; then \
	        echo "like_choices: $$name passed, a miss"; status=1; \
	    elif grep -q "$$says" $(3)/$$name.log; then echo "like_choices: $$name fails: $$(tail -1 $(3)/$$name.log)"; \
	    else echo "like_choices: $$name fails without '$$says': $$(tail -1 $(3)/$$name.log)"; status=1; fi; \
	done; exit $$status
endef

# layout, with the hooks that hold the layout tool's own commands
pnr_run = $(PNR) -exit
PNR_HOOKS = tools/pnr_hooks.tcl

# synthesis stages that guide the checker from the RTL to the netlist
EQUIV_STAGES = $(SYNTH_DIR)/stages

# equivalence of a netlist with the RTL, with scan_en held at 0 and the scan
# outputs taken off both sides: $(1) is the netlist, $(2) the output folder,
# $(3) the job templates, read one after the other
# the checker refuses paths through links, so it runs in the real folder; its
# exit status and report are judged together afterwards
define equiv_run
	$(if $(3),,$(error equiv_run needs a netlist, an output folder and job templates))
	rm -rf $(2) && mkdir -p $(2)/ref $(2)/net
	cp -r $(EQUIV_STAGES) $(2)/stages
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(2)/ref/findings.txt -o $(2)/ref/ref.v $(SYNTH_RTL) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(1) $(2)/net/netlist.v scan_out
	sed -e "s|@TOP@|$(TOP)|; s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(3) > $(2)/job.yaml
	cd "$$(realpath $(2))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	tail -1 $(2)/run.log
	python3 $(EQUIV_REPORT) $(2) --netlist $(1) --macros "$(MACROS)"
endef

# the routed netlist also holds antenna diodes, and would hold fill and decap
# cells if the layout wrote them; these are dropped by name, and a listed cell
# that drove a net would leave it undriven, which the checker refuses
EQUIV_ROUTED_JOB = tools/eqcheck_routed.yaml

# report check: exit 0 alone is not taken, every compare point must be proved
EQUIV_REPORT = tools/equiv_report.py

# unit benches of the core, run by the simulator: {files} is a file list, {top} the bench
SIM_UNIT = $(SIM) sim -f {files} --top {top}

# gate-level runs: the scan flush, the capture through the clock gates and the
# reset check, cells without their timing
SIM_NETLIST = $(SIM) sim -nospecify --threads 4 --build-threads 4 -f {files} --top {top}
SIM_RESET = $(SIM) sim -f {files} --top {top} -DFUNCTIONAL -nospecify --threads 1

# register bank loads on the RTL: {files} is a file list, {top} the bench
# registers start at 0, because a register without reset that first loads
# over an unknown value would count as a change, and so would every register
# computed from it
SIM_BANKS = $(SIM) sim -f {files} --top {top} -DFUNCTIONAL -nospecify --x-initial 0 --threads 4 --build-threads 4

# equivalence of a netlist with another netlist of the same RTL, with scan_en
# held at 0 and the scan outputs taken off both: $(1) is the golden netlist,
# $(2) the candidate, $(3) the output folder, $(4) the job templates
define equiv_netlists_run
	$(if $(4),,$(error equiv_netlists_run needs two netlists, an output folder and job templates))
	rm -rf $(3) && mkdir -p $(3)/gold $(3)/net
	python3 scripts/remove_ports.py $(1) $(3)/gold/netlist.v scan_out
	python3 scripts/remove_ports.py $(2) $(3)/net/netlist.v scan_out
	sed -e "s|@TOP@|$(TOP)|; s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(4) > $(3)/job.yaml
	cd "$$(realpath $(3))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_status; }
	tail -1 $(3)/run.log
	python3 $(EQUIV_REPORT) $(3) --netlist $(2) --macros "$(MACROS)"
endef

EQUIV_NETLISTS_JOB = tools/eqcheck_netlists.yaml tools/eqcheck_routed.yaml
