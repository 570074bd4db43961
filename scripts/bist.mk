# memory BIST over SPI on the final netlist, and the chain description
BIST_NETLIST ?= build/flow/results/demod_chip/final.v
BIST_WORK ?= build/bist
CHAIN_JSON ?= build/flow/reports/scan_chains.json
CHAIN_NETLIST ?= $(BIST_NETLIST)
CHAIN_DESCRIPTION ?= build/flow/results/demod_chip/scan_chains.rst

.PHONY: bist-sim bist-sim-selftest chain-description chain-description-selftest

# BIST_STUCK=INSTANCE holds bit 0 of that macro's read data at 0
bist-sim:
	python3 scripts/bist_sim.py --netlist $(BIST_NETLIST) --work $(BIST_WORK) $(if $(BIST_STUCK),--stuck '$(BIST_STUCK)')

bist-sim-selftest:
	python3 scripts/bist_sim.py --netlist $(BIST_NETLIST) --work $(BIST_WORK) --selftest

# the cells and links of the chains are traced in the netlist that the description goes with
chain-description:
	python3 scripts/chain_description.py $(CHAIN_DESCRIPTION) --chains $(CHAIN_JSON) \
	  --shift constraints/demod_chip_shift.sdc --capture constraints/demod_chip_capture.sdc \
	  $(if $(CHAIN_NETLIST),--netlist $(CHAIN_NETLIST))

chain-description-selftest:
	python3 tests/bist/chain_description_test.py
