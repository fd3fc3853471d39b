# Chiton-DMD build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Give detailed routing more threads, because it is most of the run. Runs
# repeat exactly only at a fixed thread count.
ROUTE_CORES ?= 12
CONFIG    ?= signoff/dmd_engine.toml

WORK    = build/flow
RESULTS = $(WORK)/results/asap7/dmd_engine/base

# Yosys maps flops to DFFHQx4, which has no scan twin, so it is barred here.
# The platform sets DONT_USE_CELLS with '=', so only the command line wins.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v
FLOORPLAN_DB  = $(RESULTS)/2_floorplan.odb
PLACED_DB     = $(RESULTS)/3_place.odb
CTS_DB        = $(RESULTS)/4_cts.odb
ROUTED_DB     = $(RESULTS)/5_route.odb
FINAL_DB      = $(RESULTS)/6_final.odb

# The ECO on the routed database is a flow variant of its own
ECO_RESULTS = $(WORK)/results/asap7/dmd_engine/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco
ECO_RUN     = $(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl

.PHONY: ci unit model model-faults model-findings synth floorplan place cts route final eco eco-swap views signoff early \
	check-floorplan vt-share timing-place picture cell-count power-sources clean

ci:
	python3 -m pytest -q tests/model
	$(MAKE) unit
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	tests/fourstate/run.sh
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) vt-share
	@echo "ci: 9 passed, 0 failed"

# Unit benches
unit:
	tests/unit/run_periph.sh
	tests/unit/run_queue.sh
	tests/unit/run_store.sh
	tests/unit/run_predict.sh
	tests/unit/run_commit.sh

# Protocol models (rumur), outside ci
model:
	model/protocol/run.sh messages
	model/protocol/run.sh --holds messages SAME_TICK
	model/protocol/run.sh commit

# Reviewed faults put back, each must give a counterexample
model-faults:
	model/protocol/run.sh messages FAULT_UPDATE_AT_ONCE
	model/protocol/run.sh messages FAULT_STRICT_HORIZON
	model/protocol/run.sh messages FAULT_NO_MIRROR_LIST
	model/protocol/run.sh messages SAME_TICK FAULT_SAME_TICK_INSERT_ORDER
	model/protocol/run.sh messages SAME_TICK FAULT_NO_BORN_DETECT
	model/protocol/run.sh messages SAME_TICK FAULT_NO_STALE_DETECT
	model/protocol/run.sh messages SAME_TICK FAULT_MIRROR_EXCUSES_TIE
	model/protocol/run.sh messages SAME_TICK FAULT_CONFLICT_IN_HEAD_TIME
	model/protocol/run.sh commit FAULT_UPDATE_AT_ONCE
	model/protocol/run.sh commit FAULT_FORWARD_UNTAGGED
	model/protocol/run.sh commit FAULT_CONFIRM_WITH_WALKS
	model/protocol/run.sh commit FAULT_NO_UPDATE_SQUASH

# Open cases, each with its counterexample
model-findings:
	model/protocol/run.sh messages HEAD_TIME_ON_CHANGE
	model/protocol/run.sh commit SQUASH_ANY_UPDATE

# Flow stages
synth:
	$(ORFS) synth
	@echo "synth: $(SYNTH_NETLIST)"

floorplan: synth
	$(ORFS) floorplan
	@echo "floorplan: $(FLOORPLAN_DB)"

place: floorplan
	$(ORFS) place
	@echo "place: $(PLACED_DB)"

cts: place
	$(ORFS) cts
	SHIFT_DB=$(abspath $(CTS_DB)) $(ORFS) run RUN_SCRIPT=flow/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	@grep -q "^cts_shift: wrote" $(WORK)/logs/asap7/dmd_engine/base/4_2_cts_shift.log || \
	  { echo "cts: FAIL shift-mode hold repair did not finish"; exit 1; }
	@echo "cts: $(CTS_DB)"

route: cts
	$(ORFS) grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route
	@echo "route: $(ROUTED_DB)"

final: route
	$(ORFS) finish
	@echo "final: $(FINAL_DB)"

# Timing and electrical ECO on a routed run's results
ECO_FROM ?= $(RESULTS)
eco: $(if $(filter $(RESULTS),$(ECO_FROM)),final)
	rm -rf $(ECO_RESULTS) $(WORK)/logs/asap7/dmd_engine/eco $(WORK)/reports/asap7/dmd_engine/eco $(WORK)/objects/asap7/dmd_engine/eco
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/1_synth.odb $(ECO_RESULTS)/
	ECO_STEP=bist ECO_IN=$(abspath $(ECO_FROM))/6_final.odb ECO_OUT=$(abspath $(ECO_RESULTS))/6_eco_bist.odb \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=6_eco_bist
	ECO_STEP=func ECO_IN=$(abspath $(ECO_RESULTS))/6_eco_bist.odb ECO_OUT=$(abspath $(ECO_RESULTS))/6_eco_func.odb \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=6_eco_func
	ECO_STEP=shift ECO_IN=$(abspath $(ECO_RESULTS))/6_eco_func.odb ECO_OUT=$(abspath $(ECO_RESULTS))/6_eco_shift.odb \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=6_eco_shift
	ECO_STEP=route ECO_IN=$(abspath $(ECO_RESULTS))/6_eco_shift.odb ECO_OUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=6_eco_route
	cp $(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco: FAIL missing $(ECO_RESULTS)/$$file"; exit 1; }; \
	done
	@echo "eco: $(ECO_RESULTS)/6_final.odb"

# ECO on a detailed route's database: first the layout step
# (flow/eco_layout.tcl: clock branches across a macro, slew splits and
# stronger drives on failing paths, the changed nets routed globally again)
# and the flow's detailed route of the result,
# then the swap-only steps, whose swaps move no pin, so no route step
# follows them.
SWAP_FROM ?= $(RESULTS)
# Keep the trim step first, because it extracts and the other steps read
# its extraction. It runs alone by default, since close-2's misses in bist
# and shift were the endpoints of func's.
SWAP_STEPS ?= trim
# Rounds of the layout step, each followed by a detailed route: the second
# round reads the first round's extracted wires, so that its useful-skew
# and long-stage rules judge the paths that the first route left (run
# release-1.2.2: -25.5 ps after one round, through a net that the router
# took 88 um round the state bank for 24 um between its pins)
ECO_LAYOUT_ROUNDS ?= 2
SWAP_RUN   = ECO_SWAP=1 $(ECO_ORFS) run RUN_SCRIPT=flow/eco.tcl
LAYOUT_RUN = $(ECO_ORFS) run RUN_SCRIPT=flow/eco_layout.tcl
eco-swap: $(if $(filter $(RESULTS),$(SWAP_FROM)),route)
	rm -rf $(ECO_RESULTS) $(WORK)/logs/asap7/dmd_engine/eco $(WORK)/reports/asap7/dmd_engine/eco $(WORK)/objects/asap7/dmd_engine/eco
	mkdir -p $(ECO_RESULTS)
	cp $(SWAP_FROM)/1_2_yosys.v $(SWAP_FROM)/1_synth.odb $(ECO_RESULTS)/
	in=$(abspath $(SWAP_FROM))/5_route.odb; \
	for round in $(shell seq 1 $(ECO_LAYOUT_ROUNDS)); do \
	  ECO_IN=$$in ECO_OUT=$(abspath $(ECO_RESULTS))/5_1_grt.odb \
	    $(LAYOUT_RUN) RUN_LOG_NAME_STEM=5_0_eco_layout_$$round || exit 1; \
	  grep -q "^eco_layout: wrote" $(WORK)/logs/asap7/dmd_engine/eco/5_0_eco_layout_$$round.log || { echo "eco-swap: FAIL layout step, round $$round"; exit 1; }; \
	  cp $(SWAP_FROM)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc; \
	  $(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc || exit 1; \
	  for log in 5_2_route 5_3_fillcell; do \
	    cp $(WORK)/logs/asap7/dmd_engine/eco/$$log.log $(WORK)/logs/asap7/dmd_engine/eco/$${log}_round$$round.log; \
	  done; \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_round$$round.odb; \
	  in=$(abspath $(ECO_RESULTS))/5_route_round$$round.odb; \
	done
	in=$(abspath $(ECO_RESULTS))/5_route.odb; \
	for step in $(SWAP_STEPS); do \
	  ECO_STEP=$$step ECO_IN=$$in ECO_OUT=$(abspath $(ECO_RESULTS))/6_eco_$$step.odb \
	    $(SWAP_RUN) RUN_LOG_NAME_STEM=6_eco_$$step || exit 1; \
	  grep -q "^eco: wrote" $(WORK)/logs/asap7/dmd_engine/eco/6_eco_$$step.log || { echo "eco-swap: FAIL step $$step"; exit 1; }; \
	  in=$(abspath $(ECO_RESULTS))/6_eco_$$step.odb; \
	done; \
	cp $$in $(ECO_RESULTS)/6_1_fill.odb
	cp $(SWAP_FROM)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(SWAP_FROM)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -s $(ECO_RESULTS)/$$file || { echo "eco-swap: FAIL missing $(ECO_RESULTS)/$$file"; exit 1; }; \
	done
	@echo "eco-swap: $(ECO_RESULTS)/6_final.odb"

# Hand-off views and final checks of one results folder
FROM       ?= $(RESULTS)
VIEWS      ?= build/views
CHECKS     ?= build/checks
VIEWS_STAGE      ?= 6_final
# A database without wires needs VIEWS_PARASITICS=placement
VIEWS_PARASITICS ?= extract
VIEWS_MODES = func bist shift
UTIL_START ?= $(FROM)/1_synth.odb
OPENROAD    = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STA         = sta -no_init -no_splash -threads $(NUM_CORES) -exit
PYTHON_EXE ?= python3

# Read one of the flow's settings, such as a corner's Liberty list
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# Ask the flow once for each setting that the views need
once = $(eval $(1) := $$(call flow_setting,$(2)))$($(1))
SLOW_LIBS    = $(call once,SLOW_LIBS,SLOW_LIB_FILES)
FAST_LIBS    = $(call once,FAST_LIBS,FAST_LIB_FILES)
VIEWS_RULES  = $(call once,VIEWS_RULES,RCX_RULES)
VIEWS_TECH   = $(call once,VIEWS_TECH,TECH_LEF)
VIEWS_PLATFORM = $(call once,VIEWS_PLATFORM,PLATFORM_DIR)

VIEWS_ENV = VIEWS_DB=$(FROM)/$(VIEWS_STAGE).odb VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(VIEWS_PLATFORM)

# Stream a database without a GDS in a scratch flow variant
STREAM_WORK = $(VIEWS)/stream
STREAM_DEF  = $(STREAM_WORK)/results/asap7/dmd_engine/views/6_final.def
STREAM_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(abspath $(STREAM_WORK)) FLOW_VARIANT=views

# One session for each model and each mode's constraints, VIEWS_JOBS at once
VIEWS_JOBS ?= 2
VIEWS_SESSIONS = $(foreach mode,$(VIEWS_MODES),views-model-$(mode)-slow views-model-$(mode)-fast views-sdc-$(mode))
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

.PHONY: signoff-from-route signoff-tail signoff-checks signoff-run scan-final fourstate-final vt-share-final \
	utilization chains clock-tree test-files views-gds views-check

views: $(if $(filter $(RESULTS),$(FROM)),final)
	@test -s $(FROM)/$(VIEWS_STAGE).odb || { echo "views: FAIL missing $(FROM)/$(VIEWS_STAGE).odb"; exit 1; }
	@echo "views: $(VIEWS_STAGE) of $(FROM) into $(VIEWS), parasitics by $(VIEWS_PARASITICS)"
	mkdir -p $(VIEWS)/logs
	VIEW=netlist $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS)/logs/netlist.log scripts/write_views.tcl
	$(MAKE) --no-print-directory views-gds
	VIEW=abstract $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS)/logs/abstract.log scripts/write_views.tcl
	VIEW=parasitics CORNER=slow VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  RCX_RULES=$(VIEWS_RULES) $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS)/logs/slow_parasitics.log scripts/write_views.tcl
	VIEW=parasitics CORNER=fast VIEWS_LIBS="$(FAST_LIBS)" VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  RCX_RULES=$(VIEWS_RULES) $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS)/logs/fast_parasitics.log scripts/write_views.tcl
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS_SESSIONS)
	$(MAKE) --no-print-directory views-check
	@echo "views: $(VIEWS)"

# Write one model or one mode's constraints
views-model-%:
	VIEW=model MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  VIEWS_LIBS="$(call corner_libs,$(word 2,$(subst -, ,$*)))" $(VIEWS_ENV) \
	  $(OPENROAD) -log $(VIEWS)/logs/$(subst -,_,$*).log scripts/write_views.tcl

views-sdc-%:
	VIEW=sdc MODE=$* CORNER=slow VIEWS_LIBS="$(SLOW_LIBS)" $(VIEWS_ENV) \
	  $(OPENROAD) -log $(VIEWS)/logs/$*_sdc.log scripts/write_views.tcl

# Copy the stage's GDS, or stream the database when it has none
views-gds:
	@if [ -s $(FROM)/$(VIEWS_STAGE).gds ]; then \
	  cp $(FROM)/$(VIEWS_STAGE).gds $(VIEWS)/dmd_engine.gds; \
	  echo "views: copied $(FROM)/$(VIEWS_STAGE).gds"; \
	else \
	  echo "views: $(FROM) has no $(VIEWS_STAGE).gds, streaming the database with the flow's merge script"; \
	  rm -rf $(STREAM_WORK); \
	  mkdir -p $(dir $(STREAM_DEF)) $(STREAM_WORK)/logs/asap7/dmd_engine/views; \
	  VIEW=netlist VIEWS_DEF=$(STREAM_DEF) VIEWS_DIR=$(STREAM_WORK) VIEWS_DB=$(FROM)/$(VIEWS_STAGE).odb \
	    $(OPENROAD) scripts/write_views.tcl > $(VIEWS)/logs/stream.log 2>&1 && \
	  $(STREAM_ORFS) do-klayout_tech do-klayout do-gds-merged >> $(VIEWS)/logs/stream.log 2>&1 && \
	  cp $(STREAM_WORK)/results/asap7/dmd_engine/views/6_1_merged.gds $(VIEWS)/dmd_engine.gds || \
	  { tail -20 $(VIEWS)/logs/stream.log; echo "views: FAIL streaming $(FROM)/$(VIEWS_STAGE).odb"; exit 1; }; \
	  echo "views: wrote $(VIEWS)/dmd_engine.gds"; \
	fi

# Check every view, and fail at the end so that one failure hides no other
views-check: SHELL := /bin/bash
views-check: .SHELLFLAGS := -o pipefail -c
views-check:
	@failed=""; \
	$(VIEWS_ENV) TECH_LEF=$(VIEWS_TECH) $(OPENROAD) -log $(VIEWS)/logs/check.log scripts/check_views.tcl \
	  || failed="$$failed abstract"; \
	$(PYTHON_EXE) scripts/check_gds_cells.py $(VIEWS)/dmd_engine.gds $(VIEWS)/dmd_engine.v \
	  $(VIEWS)/logs/database_cells.txt 2>&1 | tee $(VIEWS)/logs/check_gds.log || failed="$$failed gds"; \
	for mode in $(VIEWS_MODES); do \
	  VIEWS_DIR=$(VIEWS) MODE=$$mode CORNER=slow VIEWS_LIBS="$(SLOW_LIBS)" $(STA) scripts/check_models.tcl 2>&1 \
	    | tee $(VIEWS)/logs/check_$${mode}_slow.log || failed="$$failed $${mode}_slow"; \
	  VIEWS_DIR=$(VIEWS) MODE=$$mode CORNER=fast VIEWS_LIBS="$(FAST_LIBS)" $(STA) scripts/check_models.tcl 2>&1 \
	    | tee $(VIEWS)/logs/check_$${mode}_fast.log || failed="$$failed $${mode}_fast"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_views: FAIL in$$failed"; exit 1; fi; \
	echo "check_views: PASS, every view in $(VIEWS)"

# Full sign-off from a clean tree on the ECO's database
signoff:
	$(MAKE) clean
	rm -rf $(VIEWS)
	$(MAKE) eco-swap
	$(MAKE) signoff-tail

# The same from an existing detailed route (ROUTE_FROM: a results folder
# with 5_route.odb, 5_route.sdc, 1_2_yosys.v and 1_synth.odb), when only
# the stages after routing have changed
signoff-from-route:
	@test -s "$(ROUTE_FROM)/5_route.odb" || { echo "signoff-from-route: FAIL no 5_route.odb in ROUTE_FROM=$(ROUTE_FROM)"; exit 1; }
	rm -rf $(VIEWS)
	$(MAKE) eco-swap SWAP_FROM=$(abspath $(ROUTE_FROM))
	$(MAKE) signoff-tail

signoff-tail:
	@status=0; \
	$(MAKE) views FROM=$(ECO_RESULTS) || status=1; \
	$(MAKE) signoff-checks FROM=$(ECO_RESULTS) SIGNOFF_ARGS="--record -j 12" || status=1; \
	exit $$status

SIGNOFF_CHECKS = signoff-run scan-final fourstate-final vt-share-final utilization chains clock-tree

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: running $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, all $(words $(SIGNOFF_CHECKS)) checks"

# The full sign-off records its figures in runs/signoff.csv
signoff-run:
	signoff run $(CONFIG) -D results=$(FROM) $(SIGNOFF_ARGS)

scan-final:
	tests/scan/run_scan_shift.sh $(FROM)/6_final.v

fourstate-final:
	tests/fourstate/run.sh $(FROM)/6_final.v

vt-share-final:
	ODB=$(FROM)/6_final.odb $(OPENROAD) scripts/vt_share.tcl

utilization:
	mkdir -p $(CHECKS)
	UTIL_START=$(UTIL_START) UTIL_FINAL=$(FROM)/6_final.odb \
	  $(OPENROAD) -log $(CHECKS)/utilization.log scripts/utilization.tcl

chains:
	mkdir -p $(CHECKS)
	ODB=$(FROM)/6_final.odb $(OPENROAD) -log $(CHECKS)/chains.log scripts/chain_lengths.tcl

clock-tree:
	ODB=$(FROM)/6_final.odb SDC=constraints/func.sdc SPEF=$(VIEWS)/dmd_engine_slow.spef \
	  $(OPENROAD) scripts/clock_tree_report.tcl

# Scan chain order and BIST result map
TEST_DB    ?= $(FROM)/6_final.odb
TEST_FILES ?= doc/test
TEST_RUN   ?= $(notdir $(FROM))

test-files: $(if $(filter $(RESULTS),$(FROM)),final)
	mkdir -p $(CHECKS)
	TEST_DB=$(TEST_DB) TEST_FILES_DIR=$(TEST_FILES) TEST_RUN=$(TEST_RUN) \
	  $(OPENROAD) -log $(CHECKS)/test_files.log scripts/write_test_files.tcl

# Checks
early:
	signoff run $(CONFIG) --early $(PLACED_DB)

check-floorplan:
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

vt-share:
	ODB=$(PLACED_DB) openroad -no_init -no_splash -exit scripts/vt_share.tcl

# Reports
timing-place:
	$(ORFS) run RUN_SCRIPT=scripts/report_timing.tcl

picture:
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	rsvg-convert -w 560 build/flow/reports/images/placement.svg -o build/flow/reports/images/placement.png

cell-count:
	yosys -c scripts/count_cells.tcl

power-sources:
	openroad -no_init -no_splash -exit scripts/power_sources.tcl

clean:
	rm -rf $(WORK)
