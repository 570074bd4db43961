# power of a trial at the typical corner, on the activity of the workload's data window in its own netlist
POWER_DB ?= $(FLOW_BUILD)/db/global_route.odb
POWER_WORK ?= build/power/estimate
POWER_FROM_NS ?= 383113
POWER_TO_NS ?= 1169490
# a routed database takes POWER_SPEF, its extraction at nominal capacitance
POWER_SPEF ?=
POWER_JOBS ?= 3
POWER_ARGS = --db $(POWER_DB) --work $(POWER_WORK) --from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS) \
  --jobs $(POWER_JOBS) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

.PHONY: power-estimate power-estimate-selftest

power-estimate:
	$(PYTHON_EXE) scripts/power_estimate.py $(POWER_ARGS)

# a cell without a model, a window past the end of the run and activity under the wrong scope must each fail
power-estimate-selftest:
	$(PYTHON_EXE) scripts/power_estimate.py $(POWER_ARGS) --selftest
