include tools/tools.mk

TOP = hatchetfish_jd
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF_SDC = /opt/signoff/sdc.tcl
EQUIV_BUDGET ?= 1200
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

# core clock period in ns that the constraints read (CORE_PERIOD in
# constraints/func.sdc): release 4.0's layout is synthesized and closed at the
# 150 MHz grade, and the same layout signs off as the 137 MHz block, whose
# sign-off configuration sets 7.30 itself
CORE_PERIOD ?= 6.667

# sign-off configurations: the 137 MHz block of the specification and the
# 150 MHz grade, both on the one layout; make signoff takes SIGNOFF_CONFIG
GRADE_CONFIGS = signoff/$(TOP).toml signoff/$(TOP)_150.toml
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
endif

BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
SCAN_EN_DIR = $(BUILD)/scan_en
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
CHECK_DIR = $(BUILD)/checks
EQUIV_DIR = $(BUILD)/equivalence
EQUIV_ROUTED_DIR = $(BUILD)/equivalence_routed
STAMP_DIR = $(BUILD)/stamps

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) CORE_PERIOD=$(CORE_PERIOD)
FLOW_COMMON = flow/setup.tcl flow/layers.tcl flow/scan.tcl constraints/func.sdc $(SIGNOFF_SDC)
TIMED_COMMON = flow/setup.tcl flow/scenes.tcl flow/layers.tcl constraints/func.sdc constraints/shift.sdc $(SIGNOFF_SDC) $(PNR_HOOKS)
ROUTED_TIMING = flow/extract.tcl flow/report.tcl

.PHONY: grade-timing ci test function model layout unit unit-mutants review gates unit-counts synth floorplan place checks equivalence equivalence-routed early picture \
        scan-en cts route eco gds routed-checks scan-flush gate-capture reset-x signoff drc-extra drc-extra-standin handoff check-views check-slices \
        equivalence-given scan-en-report power-breakdown bank-loads clock-branches \
        eco3-src eco3-synth eco3-layout eco3-gds eco3-equivalence eco3-routed-checks eco3-scan-en eco3-signoff eco3-scan-mutants eco3-synth-carried eco3-like-mutants \
        eco3-handoff eco3-drc-extra clean FORCE
.DELETE_ON_ERROR:

# the test command of CI
ci: function model layout

test: ci

# testbench, mutants and the locked limits, by the sign-off command
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/function

# reference model checks and the generated cases
# the linear algebra runs on one thread: with a thread pool for each solve the
# checks took twenty times as long on a loaded machine
MODEL_ENV = PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

model:
	$(MODEL_ENV) python3 -m pytest -q -p no:cacheprovider model
	$(MODEL_ENV) python3 model/gen_cases.py --check

layout: synth floorplan place checks equivalence early

# unit benches of the periphery, the core and the solver
unit:
	bash tests/unit/periphery/run.sh 1
	SIM_UNIT='$(SIM_UNIT)' PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/core/run_tests.py
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/solver/run_solver_tests.py --lanes 4 5 6 --cases 4
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/solver/solver_model_check.py

# review benches of the clock gating; two of their checks are listed misses
# (design review R27 to R29), so the target fails
review:
	bash tests/review/run.sh

# every clock gate held open in turn against the top-level testbench; two
# functional gates that no top-level run sees are listed misses (design
# review R30), so the target fails
gates:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/gates/run.py --jobs $(THREADS)

# the unit benches' own mutants: periphery lines, and every solver clock gate
# held open
unit-mutants:
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/periphery/mutants.py
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/solver/gate_mutants.py

synth: $(SYNTH_DIR)/$(TOP).v
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
place: $(PLACE_DIR)/placed.odb
equivalence: $(EQUIV_DIR)/passed

# a stamp holds the hash of a stage's inputs and changes only with them, so a
# stage runs again when the content of an input changes, not its date
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.inputs
	@{ cat $@.inputs; echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc $(SIGNOFF_SDC),$(tool_versions) $(RTL_FILES) $(CORE_PERIOD))

# the sources are copied first, so that equivalence reads what synthesis read
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/$(TOP).v: export CORE_PERIOD := $(CORE_PERIOD)
$(SYNTH_DIR)/$(TOP).v: $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(synth_run)

# floorplan, power grid, scan flip-flops and lane columns
$(STAMP_DIR)/floorplan: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v flow/floorplan.tcl flow/pdn.tcl flow/slices.tcl flow/spares.tcl $(FLOW_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(FLOORPLAN_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	env $(LAYOUT_ENV) NETLIST=$(SYNTH_DIR)/$(TOP).v STAGE_DIR=$(FLOORPLAN_DIR) \
	    $(pnr_run) flow/floorplan.tcl > $(FLOORPLAN_DIR)/log.txt 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/log.txt; exit 1; }
	cat $(FLOORPLAN_DIR)/outline.txt

# global placement, scan chains, repair and detailed placement
$(STAMP_DIR)/place: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb flow/place.tcl flow/timed.tcl flow/slices.tcl flow/clock_gates.tcl $(FLOW_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(PLACE_DIR)/placed.odb: $(STAMP_DIR)/place
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	env $(LAYOUT_ENV) FLOORPLAN=$(FLOORPLAN_DIR)/floorplan.odb STAGE_DIR=$(PLACE_DIR) \
	    $(pnr_run) flow/place.tcl > $(PLACE_DIR)/log.txt 2>&1 \
	    || { tail -20 $(PLACE_DIR)/log.txt; exit 1; }
	head -3 $(PLACE_DIR)/timing.txt

# the scan_en network: a spine from the pin and a tree for each column
scan-en: $(SCAN_EN_DIR)/scan_en.odb

$(STAMP_DIR)/scan_en: $(PLACE_DIR)/placed.odb FORCE
	$(call stamp,$(PLACE_DIR)/placed.odb flow/scan_en.tcl $(TIMED_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(SCAN_EN_DIR)/scan_en.odb: $(STAMP_DIR)/scan_en
	rm -rf $(SCAN_EN_DIR) && mkdir -p $(SCAN_EN_DIR)
	env $(LAYOUT_ENV) DATABASE=$(PLACE_DIR)/placed.odb STAGE_DIR=$(SCAN_EN_DIR) \
	    $(pnr_run) flow/scan_en.tcl > $(SCAN_EN_DIR)/log.txt 2>&1 \
	    || { tail -20 $(SCAN_EN_DIR)/log.txt; exit 1; }
	cat $(SCAN_EN_DIR)/scan_en.txt

# clock trees, then repair with propagated clocks
cts: $(CTS_DIR)/cts.odb

$(STAMP_DIR)/cts: $(SCAN_EN_DIR)/scan_en.odb FORCE
	$(call stamp,$(SCAN_EN_DIR)/scan_en.odb flow/cts.tcl $(TIMED_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(CTS_DIR)/cts.odb: $(STAMP_DIR)/cts
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	env $(LAYOUT_ENV) DATABASE=$(SCAN_EN_DIR)/scan_en.odb STAGE_DIR=$(CTS_DIR) \
	    $(pnr_run) flow/cts.tcl > $(CTS_DIR)/log.txt 2>&1 \
	    || { tail -20 $(CTS_DIR)/log.txt; exit 1; }
	head -3 $(CTS_DIR)/timing.txt

# extraction of a stage's DEF by OpenROAD, then timing on those wires in the
# stage's database: $(1) is the stage folder, $(2) its database
define routed_timing
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(1)/$(TOP).def PARASITICS=$(1)/parasitics \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(1)/extract.log 2>&1 \
	    || { tail -20 $(1)/extract.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(1)/$(2) PARASITICS=$(1)/parasitics STAGE_DIR=$(1) \
	    $(pnr_run) flow/report.tcl > $(1)/report.log 2>&1 \
	    || { tail -20 $(1)/report.log; exit 1; }
	cat $(1)/scenes.txt
endef

# global and detailed routing, antennas and fill
route: $(ROUTE_DIR)/routed.odb

$(STAMP_DIR)/route: $(CTS_DIR)/cts.odb FORCE
	$(call stamp,$(CTS_DIR)/cts.odb flow/route.tcl $(ROUTED_TIMING) $(TIMED_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(ROUTE_DIR)/routed.odb: $(STAMP_DIR)/route
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	env $(LAYOUT_ENV) DATABASE=$(CTS_DIR)/cts.odb STAGE_DIR=$(ROUTE_DIR) \
	    $(pnr_run) flow/route.tcl > $(ROUTE_DIR)/log.txt 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/log.txt; exit 1; }
	$(call routed_timing,$(ROUTE_DIR),routed.odb)

# last setup, hold and limit fixes on the extracted routed design, with
# routing again of the nets that they touch
eco: $(ECO_DIR)/eco.odb

$(STAMP_DIR)/eco: $(ROUTE_DIR)/routed.odb FORCE
	$(call stamp,$(ROUTE_DIR)/routed.odb $(ROUTE_DIR)/parasitics/nominal.spef flow/eco.tcl $(ROUTED_TIMING) $(TIMED_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD))

$(ECO_DIR)/eco.odb: $(STAMP_DIR)/eco
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	env $(LAYOUT_ENV) DATABASE=$(ROUTE_DIR)/routed.odb PARASITICS=$(ROUTE_DIR)/parasitics STAGE_DIR=$(ECO_DIR) \
	    $(pnr_run) flow/eco.tcl > $(ECO_DIR)/log.txt 2>&1 \
	    || { tail -20 $(ECO_DIR)/log.txt; exit 1; }
	$(call routed_timing,$(ECO_DIR),eco.odb)

# GDS from the DEF of the ECO stage and the kit's cell layouts
gds: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/eco.odb scripts/stream_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def=$(ECO_DIR)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	    -rd macros="$(MACROS)" -r scripts/stream_gds.py

# floorplan and scan targets, on the floorplan and on the placed design
checks: $(FLOORPLAN_DIR)/floorplan.odb $(PLACE_DIR)/placed.odb
	mkdir -p $(CHECK_DIR)
	env $(LAYOUT_ENV) DATABASE=$(FLOORPLAN_DIR)/floorplan.odb STAGE=floorplan REPORT=$(CHECK_DIR)/floorplan_floorplan.txt \
	    $(pnr_run) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_floorplan.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/floorplan_floorplan.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(PLACE_DIR)/placed.odb STAGE=placed REPORT=$(CHECK_DIR)/floorplan_placed.txt \
	    $(pnr_run) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_placed.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/floorplan_placed.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(PLACE_DIR)/placed.odb REPORT=$(CHECK_DIR)/scan.txt \
	    $(pnr_run) scripts/check_scan.tcl > $(CHECK_DIR)/scan.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/scan.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(PLACE_DIR)/placed.odb REPORT=$(CHECK_DIR)/slices.txt \
	    $(pnr_run) scripts/check_slices.tcl > $(CHECK_DIR)/slices.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/slices.log; exit 1; }
	grep -h "^PASS\|^FAIL" $(CHECK_DIR)/*.log

# floorplan, scan and lane columns on a routed design: $(1) is its database,
# $(2) its DEF and $(3) the report folder
define routed_checks
	mkdir -p $(3)
	env $(LAYOUT_ENV) DATABASE=$(1) DEF=$(2) STAGE=routed \
	    REPORT=$(3)/floorplan_routed.txt \
	    $(pnr_run) scripts/check_floorplan.tcl > $(3)/floorplan_routed.log 2>&1 \
	    || { tail -20 $(3)/floorplan_routed.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(1) REPORT=$(3)/scan_routed.txt \
	    $(pnr_run) scripts/check_scan.tcl > $(3)/scan_routed.log 2>&1 \
	    || { tail -20 $(3)/scan_routed.log; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(1) REPORT=$(3)/slices_routed.txt \
	    $(pnr_run) scripts/check_slices.tcl > $(3)/slices_routed.log 2>&1 \
	    || { tail -20 $(3)/slices_routed.log; exit 1; }
	grep -h "^PASS\|^FAIL" $(3)/*_routed.log
endef

# the same on the routed design after the ECO stage
routed-checks: $(ECO_DIR)/eco.odb
	$(call routed_checks,$(ECO_DIR)/eco.odb,$(ECO_DIR)/$(TOP).def,$(CHECK_DIR))

# lane columns of any saved layout database: make check-slices DATABASE=FILE
check-slices:
	@test -f "$(DATABASE)" || { echo "check-slices: give DATABASE, a layout database"; exit 1; }
	mkdir -p $(CHECK_DIR)
	env $(LAYOUT_ENV) DATABASE=$(DATABASE) REPORT=$(CHECK_DIR)/slices_given.txt \
	    $(pnr_run) scripts/check_slices.tcl > $(CHECK_DIR)/slices_given.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/slices_given.log; exit 1; }
	grep -h "^PASS\|^FAIL" $(CHECK_DIR)/slices_given.log

# scan shift through every chain, and the control outputs after reset, on the
# routed netlist of the ECO stage by default
NETLIST ?= $(ECO_DIR)/$(TOP).v

scan-flush:
	SIM_NETLIST='$(SIM_NETLIST)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_flush.py $(NETLIST)

# one capture edge with scan_en low and test_mode high after a scan load:
# every clock gate with its enable low must hold its registers, and one with
# its enable high must load them
gate-capture:
	SIM_NETLIST='$(SIM_NETLIST)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/gate_capture.py $(NETLIST)

reset-x:
	SIM_RESET='$(SIM_RESET)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/reset_x.py --netlist $(NETLIST)

# everything from the RTL to GDS, the sign-off command and the project's own
# equivalence, layout, scan_en and simulation checks; every part runs, and any failure
# fails the target
signoff: $(ECO_DIR)/$(TOP).gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory equivalence-routed || status=1; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	$(MAKE) --no-print-directory scan-en-report || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory gate-capture || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	exit $$status

# any routed netlist against the RTL that synthesis read
equivalence-given:
	@test -f "$(PROOF_NETLIST)" && test -n "$(PROOF_DIR)" || { echo "equivalence-given: give PROOF_NETLIST and PROOF_DIR"; exit 1; }
	$(call equiv_run,$(PROOF_NETLIST),$(PROOF_DIR),$(EQUIV_JOB) $(EQUIV_ROUTED_JOB))

# the kit's extra DRC rules, which the sign-off configuration leaves out as a
# release does, once on the closed layout; they run on one core and took over
# three hours at this size, so the time-outs are stretched
DRC_EXTRA_PATIENCE ?= 8
drc-extra: $(ECO_DIR)/$(TOP).gds
	{ echo 'patience = $(DRC_EXTRA_PATIENCE)'; sed '/^\[decks\]/,$$d' signoff/$(TOP).toml; } > $(BUILD)/$(TOP)_extra_drc.toml
	signoff run $(BUILD)/$(TOP)_extra_drc.toml -D flow=$(BUILD) --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/drc_extra

# the same deck outside the sign-off command, as KLayout runs it itself in
# deep mode on several threads; it stands in while the command's own run of
# the extra rules does not end within a working day on this design
DRC_STANDIN_THREADS ?= 4
drc-extra-standin: $(ECO_DIR)/$(TOP).gds
	python3 scripts/drc_extra.py --gds $< --top $(TOP) --threads $(DRC_STANDIN_THREADS) --out $(BUILD)/drc_extra_standin

# hand-off views of the routed block, built from the DEF and GDS in
# HANDOFF_SOURCE; with SIGNOFF_RUN (a sign-off output folder) the netlists and
# parasitics are those of that run, otherwise the flow writes and extracts its own
HANDOFF_SOURCE ?= $(ECO_DIR)
SIGNOFF_RUN ?=
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift

# views of one grade: SIGNOFF_CONFIG gives the folder and the core period,
# which every mode of that configuration must set alike
HANDOFF ?= build/handoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
grade_period = python3 -c 'import sys, tomllib; \
    periods = {mode["name"]: mode.get("vars", {}).get("CORE_PERIOD") for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])}; \
    fault = "no CORE_PERIOD in its func mode" if periods.get("func") is None else "modes disagree on CORE_PERIOD" if len(set(periods.values())) > 1 else ""; \
    sys.exit(f"handoff: {sys.argv[1]}: {fault} {periods}") if fault else print(periods["func"])'

# the period is read once, when the recipe first needs it
HANDOFF_PERIOD = $(eval HANDOFF_PERIOD := $$(shell $$(grade_period) $$(SIGNOFF_CONFIG)))$(HANDOFF_PERIOD)
VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) CORE_PERIOD=$(HANDOFF_PERIOD) \
           DEF=$(HANDOFF_SOURCE)/$(TOP).def HANDOFF=$(HANDOFF)

handoff:
	@test -f $(HANDOFF_SOURCE)/$(TOP).def -a -f $(HANDOFF_SOURCE)/$(TOP).gds \
	    || { echo "handoff: $(HANDOFF_SOURCE) lacks $(TOP).def or $(TOP).gds"; exit 1; }
	@test -n "$(HANDOFF_PERIOD)" || { echo "handoff: no core period from $(SIGNOFF_CONFIG)"; exit 1; }
	rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc reports logs work)
	cp $(HANDOFF_SOURCE)/$(TOP).gds $(HANDOFF)/gds/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/sdc/
	echo "set CORE_PERIOD $(HANDOFF_PERIOD)" > $(HANDOFF)/sdc/core_period.sdc
	sha256sum $(HANDOFF_SOURCE)/$(TOP).def $(HANDOFF_SOURCE)/$(TOP).gds constraints/func.sdc constraints/shift.sdc \
	    $(SIGNOFF_CONFIG) > $(HANDOFF)/sources.txt
	echo "core period: $(HANDOFF_PERIOD) ns, CORE_PERIOD of $(SIGNOFF_CONFIG)" >> $(HANDOFF)/sources.txt
ifeq ($(SIGNOFF_RUN),)
	env $(VIEW_ENV) NETLISTS=1 EXTRACT=1 $(pnr_run) flow/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do ln -f $(HANDOFF)/spef/$(TOP).spef $(HANDOFF)/spef/$(TOP)_$$corner.spef || exit 1; done
	rm $(HANDOFF)/spef/$(TOP).spef
	echo "netlists and parasitics: the flow's own, one nominal extraction for every corner" >> $(HANDOFF)/sources.txt
else
	python3 -c 'import hashlib, json, sys; digest = hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest(); \
	    sys.exit(0 if digest in json.load(open(sys.argv[2]))["inputs"].values() else "handoff: the sign-off run did not read " + sys.argv[1])' \
	    $(HANDOFF_SOURCE)/$(TOP).def $(SIGNOFF_RUN)/report.json
	env $(VIEW_ENV) NETLISTS=0 EXTRACT=0 $(pnr_run) flow/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	cp $(SIGNOFF_RUN)/layout/final.v $(HANDOFF)/netlist/$(TOP).v
	cp $(SIGNOFF_RUN)/layout/final.pg.v $(HANDOFF)/netlist/$(TOP).pg.v
	for corner in $(VIEW_CORNERS); do cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/spef/$(TOP)_$$corner.spef || exit 1; done
	sha256sum $(SIGNOFF_RUN)/layout/final.v $(SIGNOFF_RUN)/layout/final.pg.v $(SIGNOFF_RUN)/parasitics/*.spef >> $(HANDOFF)/sources.txt
	echo "netlists and parasitics: the sign-off run in $(SIGNOFF_RUN)" >> $(HANDOFF)/sources.txt
endif
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do for view in model sdc; do \
	    log=$(HANDOFF)/logs/$${view}_$${mode}_$$corner.log; \
	    env $(VIEW_ENV) SPEF=$(HANDOFF)/spef/$(TOP)_$$corner.spef CORNER=$$corner MODE=$$mode VIEW=$$view \
	        $(pnr_run) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done; done
	rm -r $(HANDOFF)/work
	$(MAKE) --no-print-directory check-views

# the views read back against the RTL, the floorplan and the port budgets at
# the grade of SIGNOFF_CONFIG
CHECK_VIEWS_ARGS ?=

check-views:
	python3 scripts/check_views.py --views $(HANDOFF) --report $(HANDOFF)/reports/check_views.txt \
	    --config $(SIGNOFF_CONFIG) $(CHECK_VIEWS_ARGS)

# placed netlist against the RTL
$(STAMP_DIR)/equivalence: $(PLACE_DIR)/placed.odb FORCE
	$(call stamp,$(PLACE_DIR)/placed.v $(SYNTH_RTL) $(EQUIV_JOB) $(EQUIV_REPORT) scripts/remove_ports.py,$(tool_versions) $(EQUIV_BUDGET))

$(EQUIV_DIR)/passed: $(STAMP_DIR)/equivalence
	$(call equiv_run,$(PLACE_DIR)/placed.v,$(EQUIV_DIR),$(EQUIV_JOB))
	touch $@

# routed netlist of the ECO stage against the RTL, the netlist that the
# sign-off takes, after clock trees, hold repair, routing and antenna diodes
equivalence-routed: $(EQUIV_ROUTED_DIR)/passed

$(STAMP_DIR)/equivalence_routed: $(ECO_DIR)/eco.odb FORCE
	$(call stamp,$(ECO_DIR)/$(TOP).v $(SYNTH_RTL) $(EQUIV_JOB) $(EQUIV_ROUTED_JOB) $(EQUIV_REPORT) scripts/remove_ports.py,$(tool_versions) $(EQUIV_BUDGET))

$(EQUIV_ROUTED_DIR)/passed: $(STAMP_DIR)/equivalence_routed
	$(call equiv_run,$(ECO_DIR)/$(TOP).v,$(EQUIV_ROUTED_DIR),$(EQUIV_JOB) $(EQUIV_ROUTED_JOB))
	touch $@

# sign-off's early checks on the placed DEF
early: $(PLACE_DIR)/placed.odb
	@for config in $(GRADE_CONFIGS); do test -f $$config || { echo "early: $$config is missing"; exit 1; }; done
	for config in $(GRADE_CONFIGS); do \
	    signoff run $$config --early $(PLACE_DIR)/placed.def -j $(SIGNOFF_CORES) || exit 1; \
	done

# cells of each unit, from a synthesis that keeps the main modules apart
UNITS = jd_solver jd_lane jd_pivot jd_recip jd_solver_sequencer jd_builder jd_decision jd_cancel \
        jd_out_engine jd_field_ctrl jd_input jd_output jd_regs jd_link jd_sram_256x48 jd_sram_256x64

unit-counts:
	$(MAKE) synth BUILD=$(BUILD)/units KEEP_UNITS="$(UNITS)"
	python3 scripts/unit_cells.py $(BUILD)/units/synth/$(TOP).v $(TOP)

# insertion delay and skew of each clock branch, the ungated registers, the
# SRAMs and the registers behind each gate apart, on the routed design with
# its extracted wires
CLOCK_STAGE ?= $(ECO_DIR)

clock-branches:
	@test -f $(CLOCK_STAGE)/parasitics/slow.spef || { echo "clock-branches: $(CLOCK_STAGE) has no extracted parasitics"; exit 1; }
	env $(LAYOUT_ENV) DATABASE=$(CLOCK_STAGE)/eco.odb PARASITICS=$(CLOCK_STAGE)/parasitics REPORT=$(CLOCK_STAGE)/clock_branches.tsv \
	    $(pnr_run) scripts/clock_report.tcl > $(CLOCK_STAGE)/clock_branches.log 2>&1 \
	    || { tail -20 $(CLOCK_STAGE)/clock_branches.log; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/clock_summary.py $(CLOCK_STAGE)/clock_branches.tsv

# loads, capacitance and slew of every scan_en net, the delay from the pin to
# each scan enable and test pin at the slow corner, and the worst setup and
# hold slack from scan_en in shift mode, on the extracted ECO stage
SCAN_EN_REPORT = $(BUILD)/scan_en_report/scan_en.txt

scan-en-report: $(ECO_DIR)/eco.odb
	mkdir -p $(dir $(SCAN_EN_REPORT))
	env $(LAYOUT_ENV) DATABASE=$(ECO_DIR)/eco.odb PARASITICS=$(ECO_DIR)/parasitics REPORT=$(SCAN_EN_REPORT) \
	    $(pnr_run) scripts/scan_en_report.tcl > $(dir $(SCAN_EN_REPORT))/log.txt 2>&1 \
	    || { tail -20 $(dir $(SCAN_EN_REPORT))/log.txt; exit 1; }

# endpoint slack histogram of func at the slow corner and the paths below
# GRADE_SLACK_MAX (ns; default 0, the misses) grouped by unit, on the
# extracted ECO stage at CORE_PERIOD
GRADE_SLACK_MAX ?= 0
GRADE_DIR = $(BUILD)/grade_timing

grade-timing: $(ECO_DIR)/eco.odb
	mkdir -p $(GRADE_DIR)
	env $(LAYOUT_ENV) SLACK_MAX=$(GRADE_SLACK_MAX) DATABASE=$(ECO_DIR)/eco.odb PARASITICS=$(ECO_DIR)/parasitics \
	    REPORT=$(GRADE_DIR)/grade $(pnr_run) scripts/grade_timing.tcl > $(GRADE_DIR)/log.txt 2>&1 \
	    || { tail -20 $(GRADE_DIR)/log.txt; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/grade_timing.py $(GRADE_DIR)/grade --slack-max $(GRADE_SLACK_MAX) \
	    --out $(GRADE_DIR)/grade.txt

# power of a sign-off run by group, unit and register bank:
# make power-breakdown SIGNOFF_RUN=FOLDER, a sign-off output folder
POWER_TABLES ?= $(BUILD)/power/breakdown.rst

power-breakdown:
	@test -d "$(SIGNOFF_RUN)" || { echo "power-breakdown: give SIGNOFF_RUN, a sign-off output folder"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/power_breakdown.py $(SIGNOFF_RUN) --out $(POWER_TABLES)

# how often each register bank of 16 bits or more takes a new value in the
# workload run of the bench, and how often each clock gate is open
BANK_DIR = $(BUILD)/bank_loads
BANK_TABLES ?= $(BANK_DIR)/bank_loads.rst

bank-loads:
	SIM_BANKS='$(SIM_BANKS)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/bank_loads.py --build $(BANK_DIR) --out $(BANK_TABLES)

# release 4.1: revision 3 of the register block (IRQ_STATUS[1] overrun,
# IRQ_ENABLE[1], ID revision 3) as a metal-only ECO with spare cells on
# release 4.0's routed database; rtl/ and tb/ stay release 4.0's, the patches
# in eco/ apply to a copy, and eco/overrun_spares.tsv gives every connection
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_SYNTH = $(ECO3_DIR)/synth
ECO3_LAYOUT = $(ECO3_DIR)/layout
ECO3_PATCHES = $(sort $(wildcard eco/overrun_*.patch))
ECO3_TOUCHED = $(sort $(foreach patch,$(ECO3_PATCHES),$(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(patch))))
ECO3_TESTS =
ECO3_TABLE = eco/overrun_spares.tsv
# the layers that the ECO leaves as drawn, and the top layer of its routing
ECO3_HELD_LAYERS = Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO3_TOP_LAYER = Metal4
ECO3_CONFIGS = signoff/$(TOP)_eco3.toml signoff/$(TOP)_eco3_150.toml
ECO3_CONFIG ?= signoff/$(TOP)_eco3.toml

# the release's routed database (by default the one of this build, so a
# clean checkout builds release 4.0 first); its DEF, netlist and synthesis
# lie beside it
ECO_BASE ?= $(ECO_DIR)/eco.odb
ECO_BASE_DIR = $(patsubst %/,%,$(dir $(ECO_BASE)))
ECO_BASE_SYNTH ?= $(patsubst %/,%,$(dir $(ECO_BASE_DIR)))/synth

eco3-src: $(ECO3_SRC)/design.json
eco3-synth: $(ECO3_SYNTH)/$(TOP).v
eco3-layout: $(ECO3_LAYOUT)/layout.odb
eco3-gds: $(ECO3_LAYOUT)/$(TOP).gds

# patched copy of the sources, with a design.json that points into it and
# names the bench's new runs; files outside rtl/ and tb/ that a patch changes
# come too
$(STAMP_DIR)/eco3-src: FORCE
	$(call stamp,$(sort $(wildcard rtl/* tb/*)) design.json $(wildcard $(ECO3_TOUCHED)) $(ECO3_PATCHES) scripts/eco_design.py,$(ECO3_PATCHES) $(ECO3_TESTS))

$(ECO3_SRC)/design.json: $(STAMP_DIR)/eco3-src
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb design.json $(ECO3_SRC)/
	for file in $(filter-out rtl/% tb/% design.json,$(ECO3_TOUCHED)); do \
	    if [ -f $$file ]; then cp --parents $$file $(ECO3_SRC)/ || exit 1; fi; \
	done
	for patch in $(ECO3_PATCHES); do \
	    echo "applying $$patch"; patch --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO3_SRC) -p1 < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO3_SRC) $(ECO3_TESTS)

# synthesis of the patched RTL with the release's script and settings, its
# operators built as the release's synthesis built them, so that the routed
# netlist of the ECO can be proved against it; the sign-off's equivalence
# takes it as files.synth
ECO3_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_SRC)/design.json)
ECO3_LIKE = $(ECO_BASE_SYNTH)/choices.txt

$(STAMP_DIR)/eco3-synth: $(ECO3_SRC)/design.json $(ECO_BASE) FORCE
	@test -f $(ECO3_LIKE) || { echo "eco3-synth: no $(ECO3_LIKE) from the release's synthesis"; exit 1; }
	$(call stamp,$(ECO3_SRC)/design.json $(ECO3_RTL) $(ECO3_LIKE) tools/synth.tcl constraints/func.sdc $(SIGNOFF_SDC),$(tool_versions) $(notdir $(ECO3_RTL)) $(CORE_PERIOD))

# private, so that the release's stages, which the stamp needs first, are
# built with their own settings
$(ECO3_SYNTH)/$(TOP).v: private SYNTH_DIR = $(ECO3_SYNTH)
$(ECO3_SYNTH)/$(TOP).v: private RTL_FILES = $(ECO3_RTL)
$(ECO3_SYNTH)/$(TOP).v: private SYNTH_LIKE = $(ECO3_LIKE)
$(ECO3_SYNTH)/$(TOP).v: export CORE_PERIOD := $(CORE_PERIOD)
$(ECO3_SYNTH)/$(TOP).v: $(STAMP_DIR)/eco3-synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(synth_run)

# a second synthesis of the patched RTL for study, not taken by the sign-off:
# the operators whose keys the patch moved also get the release's choices, so
# that every operator is built as the release's file tells (run record r53)
ECO3_CARRIED = $(ECO3_DIR)/synth_carried

eco3-synth-carried: private SYNTH_DIR = $(ECO3_CARRIED)
eco3-synth-carried: private RTL_FILES = $(ECO3_RTL)
eco3-synth-carried: private SYNTH_LIKE = $(ECO3_LIKE)
eco3-synth-carried: export CORE_PERIOD := $(CORE_PERIOD)
eco3-synth-carried: $(ECO3_SYNTH)/$(TOP).v
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(synth_like_run)

# the carrying over of the release's choices, on five bad inputs made from
# the release's file and the first build's, each of which must fail
eco3-like-mutants: eco3-synth-carried
	$(call like_choices_mutants,$(ECO3_LIKE),$(ECO3_CARRIED)/first/choices.txt,$(ECO3_DIR)/like_mutants)

# the ECO on a copy of the release's routed database: the table's
# connections, the changed nets routed again with every other net held, their
# wiring spliced into the patched DEF, and the stage's database, checks and
# timing on its extracted wires
$(STAMP_DIR)/eco3-layout: $(ECO_BASE) FORCE
	$(call stamp,$(ECO_BASE) $(ECO3_TABLE) flow/eco_spares.tcl flow/eco_route.tcl flow/eco_database.tcl \
	    scripts/eco_splice.py $(ROUTED_TIMING) $(TIMED_COMMON),$(tool_versions) $(THREADS) $(CORE_PERIOD) $(ECO3_HELD_LAYERS) $(ECO3_TOP_LAYER))

$(ECO3_LAYOUT)/layout.odb: $(STAMP_DIR)/eco3-layout
	rm -rf $(ECO3_LAYOUT) && mkdir -p $(ECO3_LAYOUT)
	env $(LAYOUT_ENV) DATABASE=$(ECO_BASE) STAGE_DIR=$(ECO3_LAYOUT) ECO_TABLE=$(ECO3_TABLE) ECO_HELD_LAYERS="$(ECO3_HELD_LAYERS)" \
	    $(pnr_run) flow/eco_spares.tcl > $(ECO3_LAYOUT)/connect.log 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/connect.log; exit 1; }
	tail -1 $(ECO3_LAYOUT)/connect.log
	env $(LAYOUT_ENV) PATCHED_DEF=$(ECO3_LAYOUT)/patched.def TARGETS=$(ECO3_LAYOUT)/rerouted.txt STAGE_DIR=$(ECO3_LAYOUT) \
	    ECO_TOP_LAYER=$(ECO3_TOP_LAYER) $(pnr_run) flow/eco_route.tcl > $(ECO3_LAYOUT)/route.log 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/route.log; exit 1; }
	@test ! -s $(ECO3_LAYOUT)/drc.rpt || { echo "eco3: the router left violations (see $(ECO3_LAYOUT)/drc.rpt)"; exit 1; }
	python3 scripts/eco_splice.py --patched $(ECO3_LAYOUT)/patched.def --routed $(ECO3_LAYOUT)/rerouted.def \
	    --targets $(ECO3_LAYOUT)/rerouted.txt --out $(ECO3_LAYOUT)/spliced.def
	env $(LAYOUT_ENV) SPLICED_DEF=$(ECO3_LAYOUT)/spliced.def TARGETS=$(ECO3_LAYOUT)/rerouted.txt STAGE_DIR=$(ECO3_LAYOUT) \
	    $(pnr_run) flow/eco_database.tcl > $(ECO3_LAYOUT)/log.txt 2>&1 \
	    || { tail -20 $(ECO3_LAYOUT)/log.txt; exit 1; }
	rm $(ECO3_LAYOUT)/patched.def $(ECO3_LAYOUT)/rerouted.def $(ECO3_LAYOUT)/spliced.def
	$(call routed_timing,$(ECO3_LAYOUT),layout.odb)

$(ECO3_LAYOUT)/$(TOP).gds: $(ECO3_LAYOUT)/layout.odb scripts/stream_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def=$(ECO3_LAYOUT)/$(TOP).def -rd gds=$@ -rd top=$(TOP) \
	    -rd macros="$(MACROS)" -r scripts/stream_gds.py

# the project's proof of the ECO's routed netlist against the patched RTL, in
# two steps that each decide every compare point: the patched RTL against its
# synthesis, guided by that synthesis's stages, and the routed netlist
# against the same synthesis, which shares release 4.0's structure (each
# power-up of the routed netlist then acts as one of the RTL)
ECO3_EQUIV_SYNTH_DIR = $(ECO3_DIR)/equivalence_synth
ECO3_EQUIV_DIR = $(ECO3_DIR)/equivalence_routed
ECO3_PROOF_NETLIST ?= $(ECO3_LAYOUT)/$(TOP).v

eco3-equivalence: private SYNTH_DIR = $(ECO3_SYNTH)
eco3-equivalence: private RTL_FILES = $(ECO3_RTL)
eco3-equivalence: $(ECO3_SYNTH)/$(TOP).v
	@test -f $(ECO3_PROOF_NETLIST) || { echo "eco3-equivalence: no netlist $(ECO3_PROOF_NETLIST)"; exit 1; }
	$(call equiv_run,$(ECO3_SYNTH)/$(TOP).v,$(ECO3_EQUIV_SYNTH_DIR),$(EQUIV_JOB))
	$(call equiv_netlists_run,$(ECO3_SYNTH)/$(TOP).v,$(ECO3_PROOF_NETLIST),$(ECO3_EQUIV_DIR),$(EQUIV_NETLISTS_JOB))

eco3-routed-checks: $(ECO3_LAYOUT)/layout.odb
	$(call routed_checks,$(ECO3_LAYOUT)/layout.odb,$(ECO3_LAYOUT)/$(TOP).def,$(ECO3_DIR)/checks)

ECO3_SCAN_EN = $(ECO3_DIR)/scan_en/scan_en.txt

eco3-scan-en: $(ECO3_LAYOUT)/layout.odb
	mkdir -p $(dir $(ECO3_SCAN_EN))
	env $(LAYOUT_ENV) DATABASE=$(ECO3_LAYOUT)/layout.odb PARASITICS=$(ECO3_LAYOUT)/parasitics REPORT=$(ECO3_SCAN_EN) \
	    $(pnr_run) scripts/scan_en_report.tcl > $(dir $(ECO3_SCAN_EN))/log.txt 2>&1 \
	    || { tail -20 $(dir $(ECO3_SCAN_EN))/log.txt; exit 1; }

# the scan flush, capture test, scan check and scan_en report on mutated
# copies of the ECO's netlist and database (a scan multiplexer's select off
# scan_en or inverted, its inputs swapped, chain 7 cut or bypassed at the new
# flip-flops, a new flip-flop clocked by clk, an extra load on scan_en or on a
# multiplexer's output), on a cut chain in the simulation and on the table
# against release 4.0's netlist; every case must fail its checks
eco3-scan-mutants: $(ECO3_LAYOUT)/layout.odb
	env $(LAYOUT_ENV) PNR_RUN='$(pnr_run)' SIM_NETLIST='$(SIM_NETLIST)' JOBS=2 \
	    bash tests/scan_mux/run.sh $(ECO3_LAYOUT) $(ECO_BASE_DIR)/$(TOP).v $(ECO3_TABLE) $(ECO3_DIR)/scan_mux

# the sign-off command on an ECO configuration (ECO3_CONFIG, the 137 MHz
# block by default), the project's proof against the patched RTL, the routed
# checks, the scan_en report, and the scan flush, capture test and reset check
# on the ECO's netlist; every part runs, and any failure fails the target
eco3-signoff: $(ECO3_LAYOUT)/$(TOP).gds $(ECO3_SRC)/design.json $(ECO3_SYNTH)/$(TOP).v
	status=0; \
	signoff run $(ECO3_CONFIG) -D release=$(ECO_BASE_DIR) -D eco=$(ECO3_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco3-equivalence || status=1; \
	$(MAKE) --no-print-directory eco3-routed-checks || status=1; \
	$(MAKE) --no-print-directory eco3-scan-en || status=1; \
	SIM_NETLIST='$(SIM_NETLIST)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_flush.py $(ECO3_LAYOUT)/$(TOP).v \
	    --build $(ECO3_DIR)/scan_flush || status=1; \
	SIM_NETLIST='$(SIM_NETLIST)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/gate_capture.py $(ECO3_LAYOUT)/$(TOP).v \
	    --eco-table $(ECO3_TABLE) --build $(ECO3_DIR)/gate_capture || status=1; \
	SIM_RESET='$(SIM_RESET)' PYTHONDONTWRITEBYTECODE=1 python3 scripts/reset_x.py --netlist $(ECO3_LAYOUT)/$(TOP).v \
	    --rtl-root $(ECO3_SRC) --build $(ECO3_DIR)/reset_x || status=1; \
	exit $$status

# hand-off views of the ECO'd block at the grade of ECO3_CONFIG, after make
# eco3-signoff, read back against the patched RTL
eco3-handoff:
	$(MAKE) --no-print-directory handoff SIGNOFF_CONFIG=$(ECO3_CONFIG) HANDOFF_SOURCE=$(ECO3_LAYOUT) \
	    SIGNOFF_RUN=build/signoff/$(basename $(notdir $(ECO3_CONFIG))) \
	    CHECK_VIEWS_ARGS="--rtl $(ECO3_SRC)/rtl/$(TOP).sv"

# the kit's extra DRC rules on the ECO's GDS, as drc-extra does on the release's
eco3-drc-extra: $(ECO3_LAYOUT)/$(TOP).gds $(ECO3_SRC)/design.json
	{ echo 'patience = $(DRC_EXTRA_PATIENCE)'; sed '/^\[decks\]/,$$d' $(ECO3_CONFIG); } > $(ECO3_DIR)/$(TOP)_eco3_extra_drc.toml
	signoff run $(ECO3_DIR)/$(TOP)_eco3_extra_drc.toml -D release=$(ECO_BASE_DIR) -D eco=$(ECO3_DIR) --only drc \
	    -j $(SIGNOFF_CORES) --out $(ECO3_DIR)/drc_extra

picture: runs/placed.png runs/routed.png runs/scan_en_spares.png

# the routed design with its Metal2 and Metal3 wiring, without the supply grid
runs/routed.png: $(ECO_DIR)/eco.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/$(TOP).def PICTURE=$@ HIDE="Metal1 Metal4 Metal5 TopMetal1 TopMetal2" \
	    openroad -exit flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1 \
	    || { tail -20 $(BUILD)/picture_routed.log; exit 1; }

# the scan_en network (spine and column roots, then the column trees) and the
# spare groups over the cells; the picture takes a full path
runs/scan_en_spares.png: $(ECO_DIR)/eco.odb flow/picture_scan_en.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/$(TOP).def PICTURE=$(abspath $@) \
	    openroad -gui flow/picture_scan_en.tcl > $(BUILD)/picture_scan_en.log 2>&1 \
	    || { tail -20 $(BUILD)/picture_scan_en.log; exit 1; }
	test -f $@

# the ECO's rerouted nets over the cells, in the window of the table's cells
runs/eco3_nets.png: $(ECO3_LAYOUT)/layout.odb flow/picture_eco.tcl scripts/eco_area.py
	area=$$(python3 scripts/eco_area.py $(ECO3_LAYOUT)/$(TOP).def $(ECO3_TABLE)) || exit 1; \
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO3_LAYOUT)/$(TOP).def PICTURE=$(abspath $@) \
	    NETS="$$(cat $(ECO3_LAYOUT)/rerouted.txt)" AREA="$$area" \
	    openroad -gui flow/picture_eco.tcl > $(ECO3_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO3_DIR)/picture.log; exit 1; }
	test -f $@

runs/placed.png: $(PLACE_DIR)/placed.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PLACE_DIR)/placed.def PICTURE=$@ \
	    openroad -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:
