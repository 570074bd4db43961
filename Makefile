SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow

# physical flow
# pinned: the router's result follows the thread count, and a metal-only ECO needs its base rebuilt exactly
override FLOW_THREADS := 12
RTL_FILE_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/demod_chip_flow.sdc
FLOW_BUILD := build/flow
FLOW_VIEWS := $(FLOW_BUILD)/views.tcl
SYNTH_NETLIST := $(FLOW_BUILD)/results/demod_chip/1_synth.v
SIGNOFF_CONFIG ?= signoff/demod_chip.toml
PYTHON_EXE ?= python3

export FLOW_BUILD FLOW_VIEWS FLOW_SDC SYNTH_NETLIST

ORFS_WORK := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/demod_chip/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) RTL_FILE_LIST=$(abspath $(RTL_FILE_LIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(FLOW_THREADS)
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
STAGE := scripts/run_stage.py --stamps $(FLOW_BUILD)/stamps --logs $(FLOW_BUILD)/logs
STAMP = $(FLOW_BUILD)/stamps/$(1).sha256
STAGE_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_VIEWS) $(FLOW_SDC)
STDCELL_SLOW_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_LEFS = $(shell sed -n -E 's/^set orfs\((TECH_LEF|SC_LEF|ADDITIONAL_LEFS)\) \{(.*)\}$$/\2/p' $(FLOW_VIEWS))
RTL_SOURCES = $(shell test -f $(RTL_FILE_LIST) && grep -v '^[[:space:]]*$$' $(RTL_FILE_LIST))

.PHONY: synth floorplan macros pdn global-place place congestion picture ci-flow check-flow check-floorplan \
  check-flow-selftest check-floorplan-selftest signoff-early clean-flow do-synth

synth:
	@test -f $(RTL_FILE_LIST) || { echo "synth: $(RTL_FILE_LIST) is missing"; exit 1; }
	@$(STAGE) synth --inputs flow/config.mk $(RTL_FILE_LIST) $(RTL_SOURCES) $(FLOW_SDC) \
	  scripts/cells_by_unit.py --outputs $(SYNTH_NETLIST) $(FLOW_VIEWS) -- $(MAKE) --no-print-directory do-synth

do-synth:
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(dir $(SYNTH_NETLIST)) $(FLOW_BUILD)/reports
	cp $(ORFS_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-SLOW_LIB_FILES print-FAST_LIB_FILES \
	  print-DONT_USE_CELLS | sed -E 's/^([A-Z_]+): (.*)$$/set orfs(\1) {\2}/' > $(FLOW_VIEWS)
	python3 scripts/cells_by_unit.py $(SYNTH_NETLIST) $(STDCELL_SLOW_LIB) > $(FLOW_BUILD)/reports/cells_by_unit.txt

floorplan: synth
	@$(STAGE) floorplan --inputs $(call STAMP,synth) flow/floorplan.tcl $(STAGE_COMMON) \
	  --outputs $(FLOW_BUILD)/db/floorplan.odb -- $(OPENROAD) flow/floorplan.tcl

macros: floorplan
	@$(STAGE) macros --inputs $(call STAMP,floorplan) flow/macros.tcl $(STAGE_COMMON) \
	  --optional scripts/scan_swap.tcl --outputs $(FLOW_BUILD)/db/macros.odb -- $(OPENROAD) flow/macros.tcl

pdn: macros
	@$(STAGE) pdn --inputs $(call STAMP,macros) flow/pdn.tcl $(STAGE_COMMON) \
	  --outputs $(FLOW_BUILD)/db/pdn.odb -- $(OPENROAD) flow/pdn.tcl

global-place: pdn
	@$(STAGE) global_place --inputs $(call STAMP,pdn) flow/global_place.tcl flow/fences.tcl flow/clock_network.tcl $(STAGE_COMMON) \
	  --optional scripts/scan_stitch.tcl --outputs $(FLOW_BUILD)/db/global_place.odb -- $(OPENROAD) flow/global_place.tcl

place: global-place
	@$(STAGE) place --inputs $(call STAMP,global_place) flow/detail_place.tcl flow/fanout_trees.tcl flow/macro_registers.tcl $(STAGE_COMMON) \
	  --outputs $(FLOW_BUILD)/db/placed.odb $(FLOW_BUILD)/db/placed.def -- $(OPENROAD) flow/detail_place.tcl

congestion: place
	@$(STAGE) congestion --inputs $(call STAMP,place) flow/congestion.tcl $(STAGE_COMMON) \
	  --outputs $(FLOW_BUILD)/reports/congestion.rpt -- $(OPENROAD) flow/congestion.tcl

picture: place
	@$(STAGE) picture --inputs $(call STAMP,place) scripts/layout_picture.py \
	  --outputs $(FLOW_BUILD)/reports/placed.png -- $(PYTHON_EXE) scripts/layout_picture.py \
	  $(FLOW_BUILD)/db/placed.def $(FLOW_BUILD)/reports/placed.png \
	  --lef $(VIEW_LEFS)

check-flow: place
	CHECK_DB=$(FLOW_BUILD)/db/placed.odb CHECK_SDC=$(FLOW_SDC) CHECK_REPORT=$(FLOW_BUILD)/reports/check_flow.txt \
	  $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/db/placed.odb CHECK_REPORT=$(FLOW_BUILD)/reports/check_floorplan.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-flow-selftest: place
	scripts/selftest.sh flow

check-floorplan-selftest: place
	scripts/selftest.sh floorplan

signoff-early: place
	@test -f $(SIGNOFF_CONFIG) || { echo "signoff-early: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/db/placed.odb --out $(FLOW_BUILD)/signoff-early

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory picture
	$(MAKE) --no-print-directory -k check-flow check-floorplan signoff-early

clean-flow:
	rm -rf $(FLOW_BUILD)

# own sign-off checks and the back end
include scripts/checks.mk
include scripts/bist.mk
include scripts/picture.mk
include scripts/power.mk
include scripts/revision_b.mk
include scripts/bench_taps.mk
-include flow/backend.mk

# function and model
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
UNITS := fe eq ds pl of rf mbist

.PHONY: ci model-selftest unit-tests signoff-function scan-sim scan-sim-selftest

model-selftest:
	python3 model/selftest.py

unit-tests:
	@for unit in $(UNITS); do \
	  echo "== unit $$unit"; \
	  BUILD_DIR=build/unit/$$unit bash tests/unit/$$unit/run.sh > build/unit-$$unit.log 2>&1 || { tail -n 20 build/unit-$$unit.log; exit 1; }; \
	done

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

scan-sim: place
	python3 scripts/scan_shift_sim.py --db $(FLOW_BUILD)/db/placed.odb --chains $(FLOW_BUILD)/reports/scan_chains.json --work build/scan/sim

scan-sim-selftest: place
	python3 scripts/scan_shift_sim.py --db $(FLOW_BUILD)/db/placed.odb --chains $(FLOW_BUILD)/reports/scan_chains.json --work build/scan/sim-selftest --selftest

# what every landing runs
ci:
	@scripts/ci_steps.sh \
	  model-selftest "$(MAKE) --no-print-directory model-selftest" \
	  unit-tests "$(MAKE) --no-print-directory unit-tests" \
	  signoff-function "$(MAKE) --no-print-directory signoff-function" \
	  flow "$(MAKE) --no-print-directory ci-flow" \
	  flow-selftest "$(MAKE) --no-print-directory check-flow-selftest check-floorplan-selftest" \
	  scan-sim "$(MAKE) --no-print-directory scan-sim" \
	  reset-x "$(MAKE) --no-print-directory check-reset-x" \
	  utilization "$(MAKE) --no-print-directory check-utilization" \
	  chain-description-selftest "$(MAKE) --no-print-directory chain-description-selftest"
