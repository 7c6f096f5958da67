# metal-only ECO rehearsal: revision B, the change file applied to a copy of the RTL, becomes connection edits on the
# spare and revision cells of the release's final database, which is routed again in a flow variant of its own
# revision B's change file is written against the RTL of release 1.3 (commit 9c9c92b), where the rehearsal runs
METAL_ECO = $(BUILD)/metal_eco
METAL_ECO_START ?= $(ECO_RESULTS)/6_final.odb
METAL_ECO_START_DIR = $(dir $(METAL_ECO_START))
METAL_ECO_BASE_NETLIST ?= $(NETLIST)
METAL_ECO_VARIANT = $(VARIANT)_metal_eco
METAL_ECO_RESULTS = $(ORFS_WORK)/results/asap7/$(TOP)/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(METAL_ECO_VARIANT)
METAL_ECO_LIBERTY = $(foreach vt,L R SL,$(wildcard $(foreach group,AO OA SIMPLE INVBUF,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ORFS_METAL_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(METAL_ECO_VARIANT) $(ORFS_SETTINGS)
REVISION_B = $(METAL_ECO)/revision_b
REVISION_B_FILES = $(patsubst rtl/%,$(REVISION_B)/rtl/%,$(RTL_FILES))
REVISION_B_NETLIST = $(REVISION_B)/synth/$(TOP).v

.PHONY: revision-b metal-eco

$(REVISION_B)/design.json: design.json eco/revision_b.patch $(RTL_FILES)
	rm -rf $(REVISION_B)/rtl && mkdir -p $(REVISION_B) && cp -r rtl $(REVISION_B)/
	patch -s -p1 -d $(REVISION_B) < eco/revision_b.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(REVISION_B) $@

$(REVISION_B_NETLIST): $(REVISION_B)/design.json $(wildcard constraints/*.sdc constraints/grade/*.sdc) $(SYNTH_SCRIPT_FILE)
	mkdir -p $(dir $@)
	DNR_TOP=$(TOP) DNR_RTL="$(REVISION_B_FILES)" DNR_SDC=$(SDC) DNR_OUT=$(dir $@) DNR_THREADS=$(THREADS) \
	DNR_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) $(SYNTH_SCRIPT_FILE) > $(dir $@)synth.log 2>&1 \
	|| (tail -20 $(dir $@)synth.log; exit 1)

revision-b: $(REVISION_B_NETLIST)

# OpenROAD's extraction of a routed DEF, as the post-route ECO extracts: DEF, SPEF, log
metal_eco_extract = EXTRACT_DEF=$(abspath $(1)) EXTRACT_SPEF=$(abspath $(2)) EXTRACT_PLATFORM=$(PLATFORM_DIR) \
	$(VIEWER) -no_init flow/extract.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
# a timing session of the post-route ECO's script on a database, one corner a session
METAL_ECO_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS) ECO_LIBERTY=$(CURDIR)/$(ECO_LIBERTY) \
	NUM_CORES=1 run RUN_SCRIPT=flow/eco.tcl

# the setup slack through each net of the start, under the flow's constraints at the slow corner, by which the edit
# list picks among the nets that carry a needed signal
METAL_ECO_START_SPEF = $(METAL_ECO)/start.spef
METAL_ECO_NET_SLACK = $(METAL_ECO)/start_net_slack.txt

$(METAL_ECO_START_SPEF): $(METAL_ECO_START)
	mkdir -p $(METAL_ECO)
	$(call metal_eco_extract,$(METAL_ECO_START_DIR)6_final.def,$@.new,$(METAL_ECO)/start_extract.log)
	mv $@.new $@

$(METAL_ECO_NET_SLACK): $(METAL_ECO_START_SPEF) flow/eco.tcl $(ECO_CLOCK_GATE_LIBS)
	$(METAL_ECO_SESSION) FLOW_VARIANT=$(METAL_ECO_VARIANT) RUN_LOG_NAME_STEM=6_metal_eco_net_slack ECO_STEP=net_slack \
		ECO_MODES="$(ECO_MODES)" ECO_CORNER=slow ECO_INPUT=$(abspath $(METAL_ECO_START)) ECO_SPEF=$(CURDIR)/$< \
		ECO_NET_SLACK=$(CURDIR)/$@ > /dev/null || { tail -30 $(METAL_ECO_LOGS)/6_metal_eco_net_slack.log; exit 1; }

$(METAL_ECO)/edits.txt: $(REVISION_B_NETLIST) $(METAL_ECO_START) $(METAL_ECO_BASE_NETLIST) $(METAL_ECO_NET_SLACK) \
		flow/metal_eco_edits.py
	python3 flow/metal_eco_edits.py --layout $(METAL_ECO_START_DIR)6_final.v --def $(METAL_ECO_START_DIR)6_final.def \
		--base $(METAL_ECO_BASE_NETLIST) --revised $(REVISION_B_NETLIST) --liberty $(METAL_ECO_LIBERTY) --skip "scan_out*" \
		--net-slack $(METAL_ECO_NET_SLACK) --edits $@.new --report $(METAL_ECO)/edits_report.txt
	mv $@.new $@

# the database is written as the fill stage of the variant, so that the flow's final report and stream follow unchanged
metal-eco: $(METAL_ECO)/edits.txt
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	$(ORFS_METAL_ECO) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco_start METAL_ECO_STEP=start \
		METAL_ECO_INPUT=$(METAL_ECO_START) METAL_ECO_START_DEF=$(CURDIR)/$(METAL_ECO)/start.def > /dev/null \
		|| { tail -30 $(METAL_ECO_LOGS)/6_metal_eco_start.log; exit 1; }
	start=$$(date +%s); \
	$(ORFS_METAL_ECO) run RUN_SCRIPT=flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco METAL_ECO_STEP=edit METAL_ECO_INPUT=$(METAL_ECO_START) \
		METAL_ECO_EDITS=$(CURDIR)/$(METAL_ECO)/edits.txt METAL_ECO_OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb.new > /dev/null \
		|| { tail -30 $(METAL_ECO_LOGS)/6_metal_eco.log; exit 1; }; \
	echo "metal_eco route took $$(( $$(date +%s) - start )) s"
	mv $(METAL_ECO_RESULTS)/6_1_fill.odb.new $(METAL_ECO_RESULTS)/6_1_fill.odb
	cp $(METAL_ECO_START_DIR)6_final.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_START_DIR)6_final.sdc $(METAL_ECO_RESULTS)/5_route.sdc
	$(ORFS_METAL_ECO) do-6_report do-6_final.sdc do-gds > $(METAL_ECO_LOGS)/finish.log 2>&1 \
		|| { tail -30 $(METAL_ECO_LOGS)/finish.log; exit 1; }
	mkdir -p $(METAL_ECO)/final
	cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO)/final/$(TOP).def
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO)/final/$(TOP).gds
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO)/final/$(TOP).v
	cp $(METAL_ECO_RESULTS)/6_final.sdc $(METAL_ECO)/final/$(TOP).sdc
	grep '^metal_eco' $(METAL_ECO_LOGS)/6_metal_eco.log

# gate-level runs of revision B: its own bench, and the locked testbench, whose ID and IDCODE checks fail by design
REVISION_B_SIM_NETLIST ?= $(METAL_ECO)/final/$(TOP).v
REVISION_B_SIM = $(METAL_ECO)/sim/$(notdir $(patsubst %/,%,$(dir $(REVISION_B_SIM_NETLIST))))

.PHONY: revision-b-sim revision-b-regression

revision-b-sim:
	mkdir -p $(REVISION_B_SIM)
	python3 scripts/netlist_cells.py $(CELL_MODELS) $(REVISION_B_SIM)/cells.v > $(REVISION_B_SIM)/cells.log
	printf '%s\n' $(REVISION_B_SIM)/cells.v tb/fakeram_256x128.v $(REVISION_B_SIM_NETLIST) eco/revision_b_tb.sv \
		> $(REVISION_B_SIM)/files.f
	$(NETLIST_SIM) revision_b_tb $(REVISION_B_SIM)/files.f > $(REVISION_B_SIM)/bench.log 2>&1; status=$$?; \
		grep -E 'ERROR|reads|REVISION B' $(REVISION_B_SIM)/bench.log; exit $$status

revision-b-regression:
	NETLIST_SIM=$(CURDIR)/$(NETLIST_SIM) scripts/netlist_regression $(REVISION_B_SIM_NETLIST) $(CURDIR)/$(REVISION_B_SIM)/regression
	cat $(REVISION_B_SIM)/regression/summary.txt

# the flow's own timing of a database on OpenROAD's extraction of its DEF, at the product's and at the speed grade's
# constraints, in one session a corner; once for the release's final database and once for the metal ECO's. The
# grade's constraints differ from the product's in the core clock of func and mbist alone, so shift and capture,
# which run on the tester's clocks, are timed once. A session of six modes takes some 11 GB, so the two corners run
# one after the other.
METAL_ECO_TIMING_DB ?= $(METAL_ECO_RESULTS)/6_final.odb
METAL_ECO_TIMING_DEF ?= $(METAL_ECO_RESULTS)/6_final.def
METAL_ECO_TIMING_NAME ?= after
METAL_ECO_TIMING_SETS = product grade
METAL_ECO_CONSTRAINTS_product = constraints
METAL_ECO_MODES_product = $(ECO_MODES)
METAL_ECO_CONSTRAINTS_grade = constraints/grade
METAL_ECO_MODES_grade = func mbist
METAL_ECO_TIMING_CASES = $(foreach set,$(METAL_ECO_TIMING_SETS),$(set) $(METAL_ECO_CONSTRAINTS_$(set)) {$(METAL_ECO_MODES_$(set))})
METAL_ECO_TIMING_VARIANT = $(METAL_ECO_VARIANT)_timing_$(METAL_ECO_TIMING_NAME)
METAL_ECO_TIMING_LOGS = $(ORFS_WORK)/logs/asap7/$(TOP)/$(METAL_ECO_TIMING_VARIANT)
METAL_ECO_TIMING_SPEF = $(METAL_ECO)/timing_$(METAL_ECO_TIMING_NAME).spef

.PHONY: metal-eco-timing

metal-eco-timing: $(ECO_CLOCK_GATE_LIBS)
	mkdir -p $(METAL_ECO_TIMING_LOGS)
	rm -f $(METAL_ECO_TIMING_LOGS)/5_5_eco_report_*.log
	$(call metal_eco_extract,$(METAL_ECO_TIMING_DEF),$(METAL_ECO_TIMING_SPEF),$(METAL_ECO_TIMING_LOGS)/extract.log)
	for corner in $(ECO_CORNERS); do \
		$(METAL_ECO_SESSION) FLOW_VARIANT=$(METAL_ECO_TIMING_VARIANT) RUN_LOG_NAME_STEM=5_5_eco_report_$$corner \
			ECO_STEP=report ECO_MODES="$(ECO_MODES)" ECO_CORNER=$$corner ECO_REPORT_CONSTRAINTS="$(METAL_ECO_TIMING_CASES)" \
			ECO_INPUT=$(abspath $(METAL_ECO_TIMING_DB)) ECO_SPEF=$(abspath $(METAL_ECO_TIMING_SPEF)) > /dev/null || exit 1; \
	done
	python3 flow/eco_timing.py $(METAL_ECO_TIMING_LOGS) $(foreach set,$(METAL_ECO_TIMING_SETS),\
		$(addprefix $(set)_,$(METAL_ECO_MODES_$(set)))) > $(METAL_ECO)/timing_$(METAL_ECO_TIMING_NAME).txt; \
		status=$$?; cat $(METAL_ECO)/timing_$(METAL_ECO_TIMING_NAME).txt; exit $$status

# the metal ECO's netlist against revision B's RTL, a full proof beside sign-off's checks
REVISION_B_EQUIV_NETLIST ?= $(METAL_ECO)/final/$(TOP).v

.PHONY: revision-b-equiv
revision-b-equiv: $(REVISION_B_NETLIST)
	EQUIV_THREADS=$(THREADS) $(EQUIV_RUN) $(REVISION_B_EQUIV_NETLIST) $(REVISION_B)/synth/stages $(METAL_ECO)/equiv $(REVISION_B_FILES)
