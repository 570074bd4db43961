# back end: clock tree, routing, ECO, finishing and layout
FINAL_RESULTS := $(FLOW_BUILD)/results/demod_chip
FINAL_GDS := $(FINAL_RESULTS)/final.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
VIEW_TECH_LEF = $(shell sed -n -E 's/^set orfs\(TECH_LEF\) \{(.*)\}$$/\1/p' $(FLOW_VIEWS))
VIEW_CELL_LEFS = $(shell sed -n -E 's/^set orfs\((SC_LEF|ADDITIONAL_LEFS)\) \{(.*)\}$$/\2/p' $(FLOW_VIEWS))
BACKEND_COMMON := $(STAGE_COMMON) flow/clock_network.tcl flow/fanout_trees.tcl

.PHONY: spares cts global-route route eco electrical finish gds do-gds

# the clock report of a stage reads the func and shift constraints, one mode and corner per session
CLOCK_REPORT_INPUTS := flow/clock_report.tcl constraints/demod_chip_func.sdc constraints/demod_chip_shift.sdc \
  constraints/demod_chip_scan.sdc
CLOCK_REPORT = CLOCK_REPORT_DB=$(FLOW_BUILD)/db/$(1).odb CLOCK_REPORT_STAGE=$(1) $(OPENROAD) flow/clock_report.tcl
CLOCK_PARTS = $(FLOW_BUILD)/reports/$(1)_clock_parts_func.txt $(FLOW_BUILD)/reports/$(1)_clock_parts_shift.txt

spares: place
	@$(STAGE) spares --inputs $(call STAMP,place) flow/spares.tcl $(BACKEND_COMMON) \
	  --outputs $(FLOW_BUILD)/db/spares.odb $(FLOW_BUILD)/reports/spares.txt -- $(OPENROAD) flow/spares.tcl

cts: spares
	@$(STAGE) cts --inputs $(call STAMP,spares) flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON) $(CLOCK_REPORT_INPUTS) \
	  --outputs $(FLOW_BUILD)/db/cts.odb $(call CLOCK_PARTS,cts) \
	  -- bash -c "$(OPENROAD) flow/cts.tcl && $(call CLOCK_REPORT,cts)"

global-route: cts
	@$(STAGE) global_route --inputs $(call STAMP,cts) flow/global_route.tcl flow/congestion_picture.py \
	  $(BACKEND_COMMON) $(CLOCK_REPORT_INPUTS) --outputs $(FLOW_BUILD)/db/global_route.odb $(FLOW_BUILD)/db/route.guide \
	  $(call CLOCK_PARTS,global_route) \
	  -- bash -c "$(OPENROAD) flow/global_route.tcl && $(call CLOCK_REPORT,global_route)"

# the routed stages are timed in every mode, on an extraction for each corner
SCENE_INPUTS := flow/scene_report.tcl flow/eco_common.tcl constraints/demod_chip_func.sdc \
  constraints/demod_chip_shift.sdc constraints/demod_chip_capture.sdc constraints/demod_chip_scan.sdc

route: global-route
	@$(STAGE) route --inputs $(call STAMP,global_route) flow/route.tcl $(BACKEND_COMMON) $(SCENE_INPUTS) \
	  --outputs $(FLOW_BUILD)/db/route.odb $(FLOW_BUILD)/db/route_slow.spef $(FLOW_BUILD)/db/route_fast.spef \
	  -- bash -c "$(OPENROAD) flow/route.tcl && REPORT_STAGE=route $(OPENROAD) flow/scene_report.tcl"

eco: route
	@$(STAGE) eco --inputs $(call STAMP,route) flow/clock_skew.tcl flow/eco.tcl flow/eco_common.tcl $(BACKEND_COMMON) \
	  $(SCENE_INPUTS) --outputs $(FLOW_BUILD)/db/eco.odb $(FLOW_BUILD)/db/eco_slow.spef $(FLOW_BUILD)/db/eco_fast.spef \
	  $(FLOW_BUILD)/reports/eco_clock_skew.txt \
	  -- bash -c "$(OPENROAD) flow/clock_skew.tcl && $(OPENROAD) flow/eco.tcl && REPORT_STAGE=eco $(OPENROAD) flow/scene_report.tcl"

# development gates on what each ECO round left; the sign-off build sets ECO_GATE=off and takes the layout on
ECO_GATE ?= on
.PHONY: eco-gate
eco-gate: eco
	@grep -q '^misses: none$$' $(FLOW_BUILD)/reports/eco_scenes.txt || { grep '^misses' $(FLOW_BUILD)/reports/eco_scenes.txt; \
	  if [ "$(ECO_GATE)" = off ]; then echo "eco gate: off, the layout goes on"; else exit 1; fi; }

# a second, scripted ECO round for the slew and capacitance misses that the first leaves
electrical: eco
	@$(STAGE) electrical --inputs $(call STAMP,eco) flow/eco_electrical.tcl flow/eco_last_round.tcl flow/eco_common.tcl \
	  $(BACKEND_COMMON) $(SCENE_INPUTS) \
	  --outputs $(FLOW_BUILD)/db/electrical.odb $(FLOW_BUILD)/db/electrical_slow.spef \
	  $(FLOW_BUILD)/db/electrical_fast.spef \
	  -- bash -c "$(OPENROAD) flow/eco_electrical.tcl && ECO_LAST_ROUND=1 $(OPENROAD) flow/eco_last_round.tcl && \
	  ECO_LAST_ROUND=2 $(OPENROAD) flow/eco_last_round.tcl && REPORT_STAGE=electrical $(OPENROAD) flow/scene_report.tcl"

.PHONY: electrical-gate
electrical-gate: electrical
	@grep -q '^misses: none$$' $(FLOW_BUILD)/reports/electrical_scenes.txt || { grep '^misses' $(FLOW_BUILD)/reports/electrical_scenes.txt; \
	  if [ "$(ECO_GATE)" = off ]; then echo "electrical gate: off, the layout goes on"; else exit 1; fi; }

finish: electrical-gate
	@$(STAGE) finish --inputs $(call STAMP,electrical) flow/finish.tcl $(BACKEND_COMMON) \
	  --outputs $(FLOW_BUILD)/db/final.odb $(FINAL_RESULTS)/final.def $(FINAL_RESULTS)/final.v \
	  -- $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds --inputs $(call STAMP,finish) flow/stream.py flow/fill.py $(FLOW_VIEWS) \
	  --outputs $(FINAL_GDS) -- $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) do-gds

# metal, Activ and GatPoly fill by flow/fill.py
do-gds:
	$(KLAYOUT_KIT) -r flow/stream.py -rd design=demod_chip -rd def_file=$(FINAL_RESULTS)/final.def \
	  -rd tech_lef="$(VIEW_TECH_LEF)" -rd cell_lefs="$(VIEW_CELL_LEFS)" \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd output=$(FINAL_RESULTS)/streamed.gds
	$(PYTHON_EXE) flow/fill.py $(FINAL_RESULTS)/streamed.gds $(FINAL_GDS) demod_chip

# hand-off views beside the GDS: netlist and SPEF from the finishing stage, LEF, Liberty and SDC here
HANDOFF_VIEWS := $(FINAL_RESULTS)/demod_chip.lef $(FINAL_RESULTS)/demod_chip_slow.lib $(FINAL_RESULTS)/demod_chip_typical.lib \
  $(FINAL_RESULTS)/demod_chip_fast.lib $(FINAL_RESULTS)/final_pg.v

.PHONY: views
views: finish
	@$(STAGE) views --inputs $(call STAMP,finish) flow/handoff.tcl $(STAGE_COMMON) constraints/demod_chip_func.sdc \
	  --outputs $(HANDOFF_VIEWS) -- bash -c "HANDOFF_CORNER=slow $(OPENROAD) flow/handoff.tcl && \
	  HANDOFF_CORNER=typical $(OPENROAD) flow/handoff.tcl && HANDOFF_CORNER=fast $(OPENROAD) flow/handoff.tcl"
	mkdir -p $(FINAL_RESULTS)/constraints
	cp constraints/demod_chip_*.sdc $(FINAL_RESULTS)/constraints/
	cp $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_BUILD)/reports/scan_chains.json $(FINAL_RESULTS)/

# the sign-off run and the project's own scripts on the final layout
SIGNOFF_OUT ?= build/signoff/demod_chip
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
FINAL_CHECKS := CHECK_DB=$(FLOW_BUILD)/db/final.odb CHECK_INPUT=$(FLOW_BUILD)/db/final.odb \
  CHECK_SPEF=$(FINAL_RESULTS)/final.spef \
  CHECK_SPEF_SLOW=$(FINAL_RESULTS)/final_slow.spef CHECK_SPEF_FAST=$(FINAL_RESULTS)/final_fast.spef

.PHONY: signoff signoff-command scan-sim-final
signoff-command: gds
	@test -f $(SIGNOFF_CONFIG) || { echo "signoff: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(SIGNOFF_OUT).log
	@tail -n 1 $(SIGNOFF_OUT).log | grep -q '^SIGNOFF PASS' || { echo "signoff: not signed off, see $(SIGNOFF_OUT)/report.json"; exit 1; }

scan-sim-final: finish
	python3 scripts/scan_shift_sim.py --db $(FLOW_BUILD)/db/final.odb --chains $(FLOW_BUILD)/reports/scan_chains.json \
	  --work build/scan/final

# the timing gate before detailed routing is for work in progress: the sign-off build reaches a GDS
signoff: export ROUTE_TIMING_GATE = off
signoff: export ECO_GATE = off
signoff:
	@scripts/ci_steps.sh \
	  layout "$(MAKE) --no-print-directory gds views chain-description" \
	  base-digest "$(MAKE) --no-print-directory base-digest" \
	  signoff "$(MAKE) --no-print-directory signoff-command" \
	  bist-sim "$(MAKE) --no-print-directory bist-sim" \
	  scan-sim "$(MAKE) --no-print-directory scan-sim-final" \
	  ir-shift "$(MAKE) --no-print-directory check-ir-shift" \
	  clocks "$(FINAL_CHECKS) $(MAKE) --no-print-directory check-clocks" \
	  tm2 "$(MAKE) --no-print-directory check-tm2 CHECK_TM2_LAYOUT=$(FINAL_GDS)" \
	  hold-buffers "$(FINAL_CHECKS) $(MAKE) --no-print-directory check-hold-buffers" \
	  utilization "$(MAKE) --no-print-directory check-utilization" \
	  reset-x "$(MAKE) --no-print-directory check-reset-x" \
	  bench-taps54 "$(MAKE) --no-print-directory bench-taps54"
