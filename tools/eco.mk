# hooks of the functional ECO's layout script
ECO_HOOKS = tools/eco_hooks.tcl

# proof that the base netlist with the ECO's patch equals the ECO's own
# netlist, register by register: $(1) is the folder, $(2) the ECO's netlist,
# $(3) the patched base; one shell command, which fails unless proved
# the checker refuses paths through links, so it runs in the real folder
define eco_prove
rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/candidate.v && \
	( cd "$$(realpath $(1))" && $(EQUIV) in/golden.v in/candidate.v --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --paired --clock clk --clock ctrl_clk --report report.json --log eqcheck.log --threads $(THREADS) \
	    --wall $(EQUIV_BUDGET) > run.log 2>&1 ) && grep -m1 "^EQUIVALENT" $(1)/run.log
endef
