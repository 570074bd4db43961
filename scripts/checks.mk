# the project's own sign-off checks, on whatever the flow has built under build/flow
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECKS_JOBS ?= 4
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks check-clocks check-clocks-gr check-tm2 check-hold-buffers check-utilization check-reset-x check-ir-shift checks-selftest \
  base-digest base-digest-check

checks:
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) check-clocks check-tm2 check-hold-buffers check-utilization check-reset-x check-ir-shift

check-clocks:
	CHECK_JOBS=$(CHECKS_JOBS) $(CHECKS_OPENROAD) scripts/check_clocks.tcl

# the same targets on the global route, estimated from its guides with the flow's fitted wire values
CHECK_CLOCKS_GR_WORK ?= build/checks/clocks_global_route
check-clocks-gr:
	CHECK_DB=$(FLOW_BUILD)/db/global_route.odb CHECK_PARASITICS=global_route CHECK_WORK=$(CHECK_CLOCKS_GR_WORK) \
	  CHECK_REPORT=$(CHECK_CLOCKS_GR_WORK)/report.txt CHECK_JOBS=$(CHECKS_JOBS) $(CHECKS_OPENROAD) scripts/check_clocks.tcl

check-tm2:
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(CHECK_TM2_LAYOUT)

check-hold-buffers:
	$(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl

check-utilization:
	$(CHECKS_PYTHON) scripts/check_utilization.py

check-reset-x:
	scripts/check_reset_x.sh

# static IR drop of the shift workload, from a shift simulation of the final netlist
IR_SHIFT_SIM := build/checks/ir_shift/scan
check-ir-shift:
	$(CHECKS_PYTHON) scripts/scan_shift_sim.py --db $(FLOW_BUILD)/db/final.odb \
	  --chains $(FLOW_BUILD)/reports/scan_chains.json --work $(IR_SHIFT_SIM) --no-capture
	IR_VCD=$(IR_SHIFT_SIM)/shift.vcd openroad -no_init -no_splash -threads 4 -exit scripts/check_ir_shift.tcl

# digests of the base layers, which a metal-only ECO must start from: DEF components and GDS shapes by layer
BASE_DIGESTS ?= $(FLOW_BUILD)/results/demod_chip/base_digests.txt
BASE_DIGESTS_RELEASED ?= eco/base_digests.txt
base-digest:
	$(CHECKS_PYTHON) scripts/base_digest.py $(FLOW_BUILD)/results/demod_chip/final.def \
	  $(FLOW_BUILD)/results/demod_chip/final.gds --write $(BASE_DIGESTS)

base-digest-check:
	$(CHECKS_PYTHON) scripts/base_digest.py $(FLOW_BUILD)/results/demod_chip/final.def \
	  $(FLOW_BUILD)/results/demod_chip/final.gds --check $(BASE_DIGESTS_RELEASED)

# every check fails once on a bad input of its own
checks-selftest:
	@failed=""; \
	tests/checks/check_clocks_selftest.sh || failed="$$failed clocks"; \
	$(CHECKS_PYTHON) scripts/check_tm2_spacing.py --selftest || failed="$$failed tm2"; \
	tests/checks/check_hold_buffers_selftest.sh || failed="$$failed hold-buffers"; \
	$(CHECKS_PYTHON) scripts/check_utilization.py --selftest || failed="$$failed utilization"; \
	scripts/check_reset_x.sh --selftest || failed="$$failed reset-x"; \
	IR_VCD=$(IR_SHIFT_SIM)/shift.vcd tests/checks/check_ir_shift_selftest.sh || failed="$$failed ir-shift"; \
	tests/checks/base_digest_selftest.sh || failed="$$failed base-digest"; \
	if [ -n "$$failed" ]; then echo "FAIL checks-selftest:$$failed"; exit 1; fi; \
	echo "PASS checks-selftest"
