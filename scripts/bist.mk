# memory BIST over SPI on the final netlist, and the chain description
BIST_NETLIST ?= build/flow/results/demod_chip/final.v
BIST_WORK ?= build/bist
CHAIN_JSON ?= build/flow/reports/scan_chains.json
CHAIN_DESCRIPTION ?= build/flow/results/demod_chip/scan_chains.rst

.PHONY: bist-sim bist-sim-selftest chain-description chain-description-selftest

bist-sim:
	python3 scripts/bist_sim.py --netlist $(BIST_NETLIST) --work $(BIST_WORK)

bist-sim-selftest:
	python3 scripts/bist_sim.py --netlist $(BIST_NETLIST) --work $(BIST_WORK) --selftest
