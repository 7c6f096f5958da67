include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

TOP = dnr
BUILD ?= build/dnr
VARIANT ?= base
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/flow.sdc
SYNTH_EFFORT ?= medium

NETLIST = $(BUILD)/synth/$(TOP).v
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(VARIANT)
FLOORPLAN_DEF = $(BUILD)/floorplan/$(TOP).def
PLACE_DEF = $(BUILD)/place/$(TOP).def
PLACE_NETLIST = $(BUILD)/place/$(TOP).v

# the platform sets its own list, so it is given on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* SDFL* DHL* DLL*
# the one list of flops kept off the chains, read by the scan insertion, the chain view and the scan shift check
SCAN_EXCLUDE := $(shell awk '!/^#/ && NF { print $$1 }' flow/scan_exclude.txt)

ORFS_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v
# placement and routing give other results on another thread count, so the layout always runs on four
LAYOUT_THREADS = 4
ORFS_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(LAYOUT_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" SCAN_EXCLUDE="$(SCAN_EXCLUDE)" TAPCELL_TCL=$(CURDIR)/flow/tapcell.tcl CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
	REPAIR_TOOL_ARGS="$(REPAIR_TOOL_ARGS)"
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -o $(ORFS_NETLIST) -o $(ORFS_RESULTS)/1_2_yosys.sdc \
	FLOW_VARIANT=$(VARIANT) $(ORFS_SETTINGS)

CTS_DEF = $(BUILD)/cts/$(TOP).def

.PHONY: synth floorplan place cts clean-layout early check-floorplan check-placed equiv picture bumps ci ci-bench

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc constraints/grade/*.sdc) $(SYNTH_SCRIPT_FILE)
	mkdir -p $(dir $@)
	DNR_TOP=$(TOP) DNR_RTL="$(RTL_FILES)" DNR_SDC=$(SDC) DNR_OUT=$(dir $@) DNR_THREADS=$(THREADS) DNR_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) $(SYNTH_SCRIPT_FILE) > $(BUILD)/synth/synth.log 2>&1 \
	|| (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 scripts/unit_cells.py $@ u_core > $(BUILD)/synth/units.txt

# handed a netlist, the stock flow remakes every stage unless the netlist is marked old, so a new netlist
# removes the first database instead and the stages after it are made again
$(ORFS_NETLIST): $(NETLIST)
	mkdir -p $(dir $@)
	cp $(NETLIST) $@
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb

floorplan: $(ORFS_NETLIST)
	$(ORFS) floorplan
	mkdir -p $(dir $(FLOORPLAN_DEF))
	FLOW_DATABASE=$(ORFS_RESULTS)/2_floorplan.odb FLOW_DEF=$(FLOORPLAN_DEF) $(LAYOUT) flow/write_def.tcl > $(BUILD)/floorplan/def.log 2>&1

place: floorplan
	$(ORFS) place
	mkdir -p $(dir $(PLACE_DEF))
	FLOW_DATABASE=$(ORFS_RESULTS)/3_place.odb FLOW_DEF=$(PLACE_DEF) FLOW_VERILOG=$(PLACE_NETLIST) $(LAYOUT) flow/write_def.tcl > $(BUILD)/place/def.log 2>&1

cts: place
	$(ORFS) cts
	mkdir -p $(dir $(CTS_DEF))
	FLOW_DATABASE=$(ORFS_RESULTS)/4_cts.odb FLOW_DEF=$(CTS_DEF) $(LAYOUT) flow/write_def.tcl > $(BUILD)/cts/def.log 2>&1

GRT_DEF = $(BUILD)/grt/$(TOP).def
FINAL = $(BUILD)/final

.PHONY: grt route final

grt: cts
	$(ORFS) grt
	mkdir -p $(dir $(GRT_DEF))
	FLOW_DATABASE=$(ORFS_RESULTS)/5_1_grt.odb FLOW_DEF=$(GRT_DEF) $(LAYOUT) flow/write_def.tcl > $(BUILD)/grt/def.log 2>&1

route: grt
	$(ORFS) route

# post-route ECO: a repair round under each sign-off mode in turn, on the routed database, as a flow variant of its own
ECO = $(BUILD)/eco
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_MODES = shift capture func mbist
ECO_CORNERS = slow fast
ECO_DATABASE = $(ECO_RESULTS)/5_route.odb
ECO_SPEF = $(ECO_RESULTS)/5_route.spef
ECO_LIBERTY = $(ECO)/liberty
ECO_CLOCK_GATE_LIBS = $(foreach vt,L R SL,$(foreach corner,SS FF,$(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(ECO_VARIANT) $(ORFS_SETTINGS) \
	ECO_LIBERTY=$(CURDIR)/$(ECO_LIBERTY) ECO_HOLD_TOOL_ARGS="$(ECO_HOLD_TOOL_ARGS)"

.PHONY: eco FORCE

eco: route
	$(MAKE) --no-print-directory $(ECO)/timing.txt

# the sequential libraries without the enable condition on the clock gates' output arc, which leaves the registers
# behind a gate held open untimed
$(ECO_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# the stage is made again when its inputs change in content, not in date
ECO_INPUTS = $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc flow/eco.tcl flow/eco_timing.py flow/config.mk \
	flow/extract.tcl flow/extract_rc.tcl flow/vt_recover.tcl flow/clock_slew.tcl flow/global_route.tcl flow/final_rc.tcl \
	flow/scan_hold_split.tcl flow/chain_ends.tcl $(wildcard constraints/*.sdc constraints/grade/*.sdc) $(ECO_CLOCK_GATE_LIBS)

$(ECO)/inputs.sha1: FORCE $(ECO_CLOCK_GATE_LIBS)
	mkdir -p $(ECO)
	sha1sum $(ECO_INPUTS) | sed 's| .*/| |' > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each round times every mode at once and starts from the database of the one before, and an interrupted stage goes
# on from the last saved
ECO_PASSES = 1 2
ECO_ROUNDS = $(ORFS_RESULTS)/5_route.odb $(foreach pass,$(ECO_PASSES),$(ECO_RESULTS)/5_4_eco_$(pass).odb)

define eco_round
$(word $(1),$(ECO_ROUNDS)): $(word $(shell expr $(1) - 1),$(ECO_ROUNDS)) $(ECO)/inputs.sha1
	$$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2) ECO_STEP=repair ECO_ROUND=$(2) \
		ECO_MODES="$(ECO_MODES)" ECO_INPUT=$$< ECO_OUTPUT=$$@.new ECO_SPEF=$(ECO_SPEF) > /dev/null \
		|| { tail -30 $(ECO_LOGS)/5_4_eco_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach index,$(shell seq 2 $(words $(ECO_ROUNDS))),$(eval $(call eco_round,$(index),$(word $(shell expr $(index) - 1),$(ECO_PASSES)))))

$(ECO_DATABASE): $(lastword $(ECO_ROUNDS))
	cp $< $@
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# the stage's own timing on the last round's extraction, one mode and corner a session as sign-off times them
ECO_CASES = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(mode)_$(corner)))

$(ECO)/timing.txt: $(ECO_DATABASE) flow/eco_timing.py
	echo $(ECO_CASES) | tr ' ' '\n' | xargs -P 4 -I CASE sh -c 'mode=$${1%_*}; corner=$${1#*_}; \
		$(ORFS_ECO) NUM_CORES=1 run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_report_$$1 ECO_STEP=report \
		ECO_MODES=$$mode ECO_CORNER=$$corner ECO_INPUT=$(ECO_DATABASE) ECO_SPEF=$(ECO_SPEF) > /dev/null' - CASE
	python3 flow/eco_timing.py $(ECO_LOGS) $(ECO_MODES) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the stream reads the flow's own DEF, whose technology file finds the LEFs relative to it, and sign-off gets copies
final: eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
	mkdir -p $(FINAL)
	cp $(ECO_RESULTS)/6_final.def $(FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $(FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(FINAL)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL)/$(TOP).sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_DATABASE)
	$(ORFS_ECO) do-finish do-gds

# the stages do not follow edits of the flow's hooks, so such an edit needs a clean layout
clean-layout:
	rm -rf $(ORFS_WORK) $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(ECO) $(FINAL)

check-placed:
	for mode in func shift capture mbist; do \
		FLOW_DATABASE=$(ORFS_RESULTS)/3_place.odb CHECK_MODE=$$mode $(LAYOUT) scripts/check_placed.tcl \
			> $(BUILD)/place/check_$$mode.log 2>&1 || { grep -E '^(FAIL|  )' $(BUILD)/place/check_$$mode.log | head -40; exit 1; }; \
		tail -1 $(BUILD)/place/check_$$mode.log; \
	done

equiv:
	$(EQUIV_RUN) $(PLACE_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL_FILES)

# the final netlist against the RTL, a full proof where sign-off's rtl check leaves points to random cycles
.PHONY: equiv-final
equiv-final:
	$(EQUIV_RUN) $(FINAL)/$(TOP).v $(BUILD)/synth/stages $(BUILD)/equiv_final $(RTL_FILES)

early:
	signoff run signoff/dnr.toml -j $(THREADS) --early $(PLACE_DEF) --out $(BUILD)/early

check-floorplan:
	FLOORPLAN_DEF=$(PLACE_DEF) FLOW_CONFIG=flow/config.mk $(VIEWER) scripts/check_floorplan.tcl

bumps:
	python3 scripts/bumps.py $(FINAL)/$(TOP).def > flow/power_sources.toml

# every step runs, so that one failure does not hide the others
CI_STEPS = ci-bench bank place check-placed scan-shift equiv early check-floorplan

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

ci-bench:
	python3 model/gen_cases.py --check
	python3 scripts/grade_design.py --check
	signoff run signoff/dnr.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci_signoff

# the final layout once there is one, with the cells coloured by unit
PICTURE_DEF ?= $(if $(wildcard $(BUILD)/final/$(TOP).def),$(BUILD)/final/$(TOP).def,$(PLACE_DEF))
PICTURE_DIR ?= $(BUILD)/picture
PICTURE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

picture:
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) $(PICTURE_DIR)/$(TOP).png $(PICTURE_LEFS) \
		--keepout $(KEEPOUT_SIZE) --small $(PICTURE_DIR)/$(TOP)_small.png > $(PICTURE_DIR)/units.txt
	cat $(PICTURE_DIR)/units.txt

# gate-level runs of a netlist of the flow
GATE_NETLIST ?= $(BUILD)/final/$(TOP).v

.PHONY: bist-netlist xcheck

bist-netlist:
	NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) scripts/bist_netlist $(GATE_NETLIST)

xcheck:
	NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) scripts/xcheck $(GATE_NETLIST)

# project checks of the layout and netlist
CHECKS = build/checks
SCAN_NETLIST = $(if $(wildcard $(GATE_NETLIST)),$(GATE_NETLIST),$(PLACE_NETLIST))

.PHONY: scan-shift

scan-shift:
	@echo "scan shift of $(SCAN_NETLIST)"
	NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) scripts/scan_shift $(SCAN_NETLIST) $(CHECKS)/scan/$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))

CLOCK_DATABASE ?= $(if $(wildcard $(FINAL_DATABASE)),$(FINAL_DATABASE),$(ORFS_RESULTS)/4_cts.odb)

# no wire, via or cell of the routed layout in the keep-out
KEEPOUT_SIZE = $(shell sed -n 's/^export KEEPOUT_SIZE = //p' flow/config.mk)
.PHONY: check-keepout
check-keepout:
	python3 scripts/check_keepout.py $(FINAL)/$(TOP).def $(KEEPOUT_SIZE)

# every standard cell near a spare of each type, the spares' share of the cell area, the revision cell pairs
SPARES_DEF ?= $(FINAL)/$(TOP).def
.PHONY: check-spares
check-spares:
	python3 scripts/check_spares.py $(SPARES_DEF) $(PICTURE_LEFS)

.PHONY: check-clocks

check-clocks:
	@echo "clock check of $(CLOCK_DATABASE)"
	mkdir -p $(CHECKS)/clocks
	cp $(CLOCK_DATABASE) $(CHECKS)/clocks/dnr$(suffix $(CLOCK_DATABASE))
	@printf '%-7s %-5s %-6s %6s %9s %9s %9s %9s %9s  %s\n' mode corner clock sinks "ins min" "ins max" skew "slew max" limit "worst slew pin"; \
	status=0; \
	for mode in func mbist shift capture; do for corner in slow fast; do \
		CHECK_DATABASE=$(CHECKS)/clocks/dnr$(suffix $(CLOCK_DATABASE)) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
			$(LAYOUT) scripts/check_clocks.tcl > $(CHECKS)/clocks/$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E "^(FAIL|$$mode |parasitics)" $(CHECKS)/clocks/$${mode}_$$corner.log || { echo "FAIL no table in $${mode}_$$corner.log"; status=1; }; \
	done; done; \
	grep -h "^note" $(CHECKS)/clocks/*.log | sort -u; exit $$status

FINAL_DATABASE ?= $(ECO_RESULTS)/6_final.odb

.PHONY: check-vt

check-vt:
	mkdir -p $(CHECKS)/vt
	cp $(FINAL_DATABASE) $(CHECKS)/vt/dnr$(suffix $(FINAL_DATABASE))
	CHECK_DATABASE=$(CHECKS)/vt/dnr$(suffix $(FINAL_DATABASE)) $(LAYOUT) scripts/check_vt.tcl > $(CHECKS)/vt/check.log 2>&1; \
		status=$$?; grep -v '^\[INFO\|^read \|^generated-by' $(CHECKS)/vt/check.log; exit $$status
include verify.mk

IR_DATABASE ?= $(FINAL_DATABASE)
IR_NETLIST ?= $(GATE_NETLIST)

.PHONY: ir-loads ir-loads-grade

ir-loads:
	mkdir -p $(CHECKS)/ir
	cp $(IR_DATABASE) $(CHECKS)/ir/dnr$(suffix $(IR_DATABASE))
	LAYOUT="$(LAYOUT)" NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) scripts/ir_loads $(CHECKS)/ir/dnr$(suffix $(IR_DATABASE)) $(IR_NETLIST) $(CHECKS)/ir

# the same loads at the speed grade's clock
ir-loads-grade:
	mkdir -p $(CHECKS)/ir_grade
	cp $(IR_DATABASE) $(CHECKS)/ir_grade/dnr$(suffix $(IR_DATABASE))
	CONSTRAINTS=constraints/grade LAYOUT="$(LAYOUT)" NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) \
		scripts/ir_loads $(CHECKS)/ir_grade/dnr$(suffix $(IR_DATABASE)) $(IR_NETLIST) $(CHECKS)/ir_grade

# hand-off views of the final layout; each mode's constraints and each timing view in a session of its own
VIEWS = $(BUILD)/views
VIEW_DATABASE ?= $(ECO_RESULTS)/6_final.odb
VIEW_MODES = func mbist shift capture
# the speed grade's views, dnr_grade_MODE_CORNER, from its own constraints in the modes that run clk at its period
GRADE_VIEW_MODES = func mbist
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(mode)_slow $(mode)_fast) \
	$(foreach mode,$(GRADE_VIEW_MODES),grade_$(mode)_slow grade_$(mode)_fast)
VIEW_SESSIONS = $(foreach case,$(VIEW_CASES),constraints_$(case) timing_$(case))
VIEW_JOBS = 4
VIEW_SETTINGS = VIEW_DATABASE=$(VIEW_DATABASE) VIEW_OUT=$(VIEWS) VIEW_LIBERTY=$(ECO_LIBERTY)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
PYTHON_EXE ?= python3

.PHONY: views views-check

views: $(ECO_CLOCK_GATE_LIBS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(VIEW_SETTINGS) VIEW_STEP=physical $(LAYOUT) flow/views.tcl > $(VIEWS)/physical.log 2>&1 \
		|| { tail -20 $(VIEWS)/physical.log; exit 1; }
	# xargs replaces its placeholder anywhere in the command, so it is one that no name holds
	echo $(VIEW_SESSIONS) | tr ' ' '\n' | xargs -P $(VIEW_JOBS) -I {} sh -c 'log=$(VIEWS)/$$1.log; \
		VIEW_STEP=$${1%%_*} VIEW_CASE=$${1#*_} $(VIEW_SETTINGS) \
		$(LAYOUT_EXE) -threads 1 -exit flow/views.tcl > "$$log" 2>&1 || { tail -20 "$$log"; exit 1; }' - {}
	cp $(FINAL)/$(TOP).v $(FINAL)/$(TOP).gds $(VIEWS)/
	python3 scripts/netlist_cells.py $(CELL_MODELS) $(VIEWS)/cells.v > $(VIEWS)/chains.log 2>&1
	python3 scripts/scan_chains.py $(VIEWS)/$(TOP).v $(VIEWS)/cells.v tb/fakeram_256x128.v \
		> $(VIEWS)/$(TOP).chains 2>> $(VIEWS)/chains.log || { cat $(VIEWS)/chains.log; exit 1; }
	rm $(VIEWS)/cells.v
	$(MAKE) --no-print-directory views-check
	ls -l $(VIEWS)

# each view read back by the tool that takes it, then judged against the final DEF and GDS, the ECO stage's timing
# and the sign-off record
VIEWS_CHECK = $(VIEWS)/check
CHECK_SETTINGS = VIEW_OUT=$(VIEWS) CHECK_OUT=$(VIEWS_CHECK) VIEW_LIBERTY=$(ECO_LIBERTY)

views-check: $(ECO_CLOCK_GATE_LIBS)
	rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	echo abstract gds $(VIEW_CASES) | tr ' ' '\n' | xargs -P $(VIEW_JOBS) -I {} sh -c 'case $$1 in \
		gds) $(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/$(TOP).gds $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def \
			> $(VIEWS_CHECK)/gds.txt 2> $(VIEWS_CHECK)/gds.log ;; \
		abstract) $(CHECK_SETTINGS) CHECK_STEP=abstract CHECK_CASES="$(VIEW_CASES)" \
			$(LAYOUT_EXE) -threads 1 -exit flow/views_check.tcl > $(VIEWS_CHECK)/abstract.log 2>&1 ;; \
		*) $(CHECK_SETTINGS) CHECK_STEP=timing CHECK_CASE=$$1 \
			$(LAYOUT_EXE) -threads 1 -exit flow/views_check.tcl > $(VIEWS_CHECK)/$$1.log 2>&1 ;; \
		esac || { echo "read-back $$1 failed:"; tail -5 $(VIEWS_CHECK)/$$1.log; exit 1; }' - {}
	python3 scripts/views_check.py $(VIEWS) $(VIEWS_CHECK) $(FINAL)/$(TOP).def $(ECO)/timing.txt runs/signoff.csv \
		$(KEEPOUT_SIZE) > $(VIEWS_CHECK)/summary.txt; status=$$?; cat $(VIEWS_CHECK)/summary.txt; exit $$status

# after a release run only its record lands; RELEASE defaults to the newest commit named in runs/release.rst
.PHONY: release-check
release-check:
	scripts/release_check $(RELEASE)

.PHONY: signoff

# from a clean checkout: the layout to GDS, then sign-off and the project's own checks, every one of them run
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = equiv-final scan-shift check-keepout check-clocks check-vt ir-loads ir-loads-grade bist-netlist xcheck check-floorplan engines

signoff: final
	@failed=""; \
	echo "== sign-off"; \
	signoff run signoff/dnr.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff passed"

# the speed grade's sign-off of the same layout, in a folder of its own
.PHONY: signoff-grade
signoff-grade:
	python3 scripts/grade_design.py --check
	signoff run signoff/dnr_grade.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/../signoff/grade

# the metal-only ECO of a later revision, which starts from the release's final database
include eco/metal_eco.mk
