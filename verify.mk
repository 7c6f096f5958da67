# reference model, range analysis and bench variants

.PHONY: model-cases model-check model-test range engines unit bank

model-cases:
	python3 model/gen_cases.py

model-check:
	python3 model/gen_cases.py --check

model-test:
	python3 model/test_model.py

range:
	python3 model/range.py

engines:
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh scripts/engines.sh

# every bench runs, and the target fails at the end if any failed
UNIT_BENCHES = run_ctl run_stream run_tap_mbist run_pool

unit:
	@failed=""; for bench in $(UNIT_BENCHES); do \
		BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tests/unit/$$bench.sh || failed="$$failed $$bench"; done; \
	if [ -n "$$failed" ]; then echo "unit failed:$$failed"; exit 1; fi

bank:
	BENCH_SIM=$(CURDIR)/$(BENCH_SIM) sh tb/unit/run_bank.sh $(CURDIR)/$(BUILD)/bank

# timing of every stage database of a layout build, one mode and corner a session as sign-off times them, and the
# stage tables of the release record; STAGE_BUILD may name a build of another release, which is only read
STAGE_BUILD ?= $(BUILD)
STAGE_OUT ?= $(STAGE_BUILD)/stages
STAGE_RESULTS = $(STAGE_BUILD)/orfs/results/asap7/$(TOP)/$(VARIANT)
STAGE_ECO_RESULTS = $(STAGE_BUILD)/orfs/results/asap7/$(TOP)/$(VARIANT)_eco
STAGE_GRT_LOG = $(STAGE_BUILD)/orfs/logs/asap7/$(TOP)/$(VARIANT)/5_1_grt.log
STAGE_MODES = func mbist shift capture
STAGE_JOBS = 4

# stage, database, parasitics and clocks; the ECO rounds in the order they were written. A build that stopped
# before its final database is reported with STAGE_FINAL= (empty), and the report then ends at the last round
STAGE_ROUNDS = $(shell ls -tr $(STAGE_ECO_RESULTS)/5_4_eco_*.odb 2>/dev/null)
STAGE_FINAL ?= final:$(STAGE_ECO_RESULTS)/6_final.odb:extraction:propagated
STAGES = place:$(STAGE_RESULTS)/3_place.odb:placement:ideal \
	cts:$(STAGE_RESULTS)/4_cts.odb:placement:propagated \
	grt:$(STAGE_RESULTS)/5_1_grt.odb:global_routing:propagated \
	route:$(STAGE_RESULTS)/5_route.odb:extraction:propagated \
	$(foreach round,$(STAGE_ROUNDS),$(patsubst 5_4_%.odb,%,$(notdir $(round))):$(round):extraction:propagated) \
	$(STAGE_FINAL)
STAGE_NAMES = $(foreach stage,$(STAGES),$(firstword $(subst :, ,$(stage))))
STAGE_SESSIONS = $(foreach stage,$(STAGES),$(stage):cells:none $(foreach mode,$(STAGE_MODES),$(stage):$(mode):slow $(stage):$(mode):fast))

.PHONY: stage-report

stage-report:
	@for stage in $(STAGES); do database=$$(echo $$stage | cut -d: -f2); \
		test -f $$database || { echo "stage-report: no $$database"; exit 1; }; done
	rm -rf $(addprefix $(STAGE_OUT)/,$(STAGE_NAMES) stages.rst)
	mkdir -p $(addprefix $(STAGE_OUT)/,$(STAGE_NAMES))
	$(if $(STAGE_FINAL),,@echo "stage-report: no final stage, the report ends at $(lastword $(STAGE_NAMES))")
	@echo "stage-report: $(words $(STAGE_SESSIONS)) sessions of $(STAGE_NAMES), $(STAGE_JOBS) at a time"
	@echo $(STAGE_SESSIONS) | tr ' ' '\n' | xargs -P $(STAGE_JOBS) -I CASE sh -c 'IFS=:; set -- $$1; \
		if [ $$5 = cells ]; then log=$(STAGE_OUT)/$$1/cells.log; else log=$(STAGE_OUT)/$$1/$$5_$$6.log; fi; \
		STAGE_STEP=$$(test $$5 = cells && echo cells || echo timing) STAGE_DATABASE=$$2 STAGE_PARASITICS=$$3 \
		STAGE_CLOCKS=$$4 STAGE_MODE=$$5 STAGE_CORNER=$$6 STAGE_CELLS=$(STAGE_OUT)/$$1/cells.txt STAGE_SPEF=$${log%.log}.spef \
		$(LAYOUT_EXE) -threads 1 -exit scripts/stage_timing.tcl > "$$log" 2>&1 || { tail -20 "$$log"; exit 1; }' - CASE
	python3 scripts/stage_report.py $(STAGE_OUT) $(STAGE_GRT_LOG) $(STAGE_NAMES) > $(STAGE_OUT)/stages.rst.new \
		|| { rm -f $(STAGE_OUT)/stages.rst.new; exit 1; }
	mv $(STAGE_OUT)/stages.rst.new $(STAGE_OUT)/stages.rst
	@echo "stage tables in $(STAGE_OUT)/stages.rst"

# func setup at the slow corner of a routed layout, every endpoint and the worst paths with their causes. The
# viewer cannot read the layout tool's database, so the final DEF stands in for it
SETUP_PATHS_DATABASE ?= $(FINAL)/$(TOP).def
SETUP_PATHS_SPEF ?= $(ECO_SPEF)
SETUP_PATHS_LIBERTY ?= $(ECO_LIBERTY)
SETUP_PATHS_DIR ?= build/setup_paths
SETUP_PATHS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PICTURE_LEFS)

.PHONY: setup-paths

setup-paths: $(ECO_CLOCK_GATE_LIBS)
	mkdir -p $(SETUP_PATHS_DIR)
	SETUP_DATABASE=$(SETUP_PATHS_DATABASE) SETUP_LEFS="$(SETUP_PATHS_LEFS)" SETUP_SPEF=$(SETUP_PATHS_SPEF) \
		SETUP_MODE=func SETUP_CORNER=SS SETUP_LIBERTY=$(SETUP_PATHS_LIBERTY) SETUP_OUT=$(SETUP_PATHS_DIR)/setup_paths.tsv \
		SETUP_REPORT=$(SETUP_PATHS_DIR)/paths.rpt $(VIEWER) scripts/setup_paths.tcl > $(SETUP_PATHS_DIR)/setup_paths.log 2>&1 \
		|| { tail -20 $(SETUP_PATHS_DIR)/setup_paths.log; exit 1; }
	python3 scripts/setup_paths.py $(SETUP_PATHS_DIR)/setup_paths.tsv > $(SETUP_PATHS_DIR)/summary.txt
	sed '/^worst paths, gains/,$$d' $(SETUP_PATHS_DIR)/summary.txt

# the flow's own DRC deck over the final GDS, a record beside sign-off's drawn windows and not part of it
DRC_GDS ?= $(FINAL)/$(TOP).gds
DRC_FULL ?= build/drc_full
DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_THREADS = 4
# the whole die ran past 12 GB, so the macro row (rows 11 to 19 of sign-off's window grid) is checked, clipped with
# row 10 as a margin that keeps the cut's own markers out of the count; DRC_CLIP= checks the whole die
DRC_CLIP ?= 0,96.39,307.152,192.78
DRC_REGION ?= 0,106.029,307.152,192.78

.PHONY: drc-full

drc-full:
	mkdir -p $(DRC_FULL)
	rm -f $(DRC_FULL)/dnr.lyrdb $(DRC_FULL)/rules.txt $(DRC_FULL)/input.gds
	sed 's/^threads(8)/threads($(DRC_THREADS))/' $(DRC_DECK) > $(DRC_FULL)/asap7.lydrc
	grep -q '^threads($(DRC_THREADS))' $(DRC_FULL)/asap7.lydrc
	if [ -n "$(DRC_CLIP)" ]; then strmclip -r $(DRC_CLIP) $(DRC_GDS) $(DRC_FULL)/input.gds > $(DRC_FULL)/clip.log; \
		else ln -s $(abspath $(DRC_GDS)) $(DRC_FULL)/input.gds; fi
	/usr/bin/time -v -o $(DRC_FULL)/time.txt klayout -b -r $(DRC_FULL)/asap7.lydrc \
		-rd in_gds=$(abspath $(DRC_FULL))/input.gds -rd report_file=$(abspath $(DRC_FULL))/dnr.lyrdb \
		> $(DRC_FULL)/drc.log 2>&1 || { tail -n 5 $(DRC_FULL)/drc.log; exit 1; }
	$(PYTHON_EXE) scripts/drc_rules.py $(DRC_FULL)/dnr.lyrdb $(DRC_FULL)/asap7.lydrc $(DRC_FULL)/input.gds \
		$(if $(DRC_CLIP),--region $(DRC_REGION)) > $(DRC_FULL)/rules.txt
	grep -E 'Elapsed|Maximum resident' $(DRC_FULL)/time.txt
	awk '$$2 > 0' $(DRC_FULL)/rules.txt
