# Chiton-DMD build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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

.PHONY: ci unit synth floorplan place cts route final views signoff early \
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
	@echo "cts: $(CTS_DB)"

route: cts
	$(ORFS) route
	@echo "route: $(ROUTED_DB)"

final: route
	$(ORFS) finish
	@echo "final: $(FINAL_DB)"

views: final
	$(ORFS) gds

signoff: final
	signoff run $(CONFIG)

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
