BENCH_TAPS_DIR := build/bench_taps54
BENCH_TAPS_CASES := slip long_slip max_slip
BENCH_TAPS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_TAPS_MODELS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(BENCH_TAPS_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(BENCH_TAPS_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(BENCH_TAPS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CURDIR)/eco/cell_models.v

# nominal pair period and one 2% shorter, the fastest adc_clk that the specification allows
BENCH_TAPS_PERIODS := 130.208 127.655

.PHONY: bench-taps54

# slip cases on a copy of the RTL at TAPS = 54, where the correlation pass takes the most of a block
# The copy and its cases are made again on every call, and the bench runs from the copy, where it finds them.
bench-taps54:
	@command -v verilator > /dev/null || { echo "FAIL bench-taps54: verilator is not installed"; exit 1; }
	@for model in $(BENCH_TAPS_MODELS); do \
	  [ -f $$model ] || { echo "FAIL bench-taps54: $$model is missing"; exit 1; }; \
	done
	rm -rf $(BENCH_TAPS_DIR)
	mkdir -p $(BENCH_TAPS_DIR)/tests/cases
	cp -r rtl tb $(BENCH_TAPS_DIR)/
	sed -i 's/^\(  parameter int TAPS = \)32$$/\154/' $(BENCH_TAPS_DIR)/rtl/demod_core.sv
	@grep -q '^  parameter int TAPS = 54$$' $(BENCH_TAPS_DIR)/rtl/demod_core.sv \
	  || { echo "FAIL bench-taps54: TAPS is not set to 54 in the copy of demod_core"; exit 1; }
	python3 model/generate_cases.py --taps 54 --out $(BENCH_TAPS_DIR)/tests/cases $(BENCH_TAPS_CASES) \
	  > $(BENCH_TAPS_DIR)/cases.log 2>&1 \
	  || { tail -5 $(BENCH_TAPS_DIR)/cases.log; echo "FAIL bench-taps54: case generation"; exit 1; }
	cd $(BENCH_TAPS_DIR) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe \
	  --prefix Vbench --top-module demod_chip_tb -o bench --x-initial unique --x-assign unique --assert -Itb \
	  $(BENCH_TAPS_MODELS) -f rtl/files.f tb/demod_chip_tb.sv > compile.log 2>&1 \
	  || { tail -20 compile.log; echo "FAIL bench-taps54: verilator"; exit 1; }
	$(MAKE) -s -C $(BENCH_TAPS_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 > $(BENCH_TAPS_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_TAPS_DIR)/build.log; echo "FAIL bench-taps54: build"; exit 1; }
	@status=0; \
	for name in $(BENCH_TAPS_CASES); do \
	  for period in $(BENCH_TAPS_PERIODS); do \
	    log=run.$$name.$$period.log; \
	    (cd $(BENCH_TAPS_DIR) && \
	      obj/bench +verilator+seed+1 +test=$$name +adc_period_ns=$$period +period_ns=8.333 > $$log 2>&1); \
	    code=$$?; \
	    log=$(BENCH_TAPS_DIR)/$$log; \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] \
	      && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	      echo "PASS bench-taps54 $$name, adc_clk period $$period ns"; \
	    else \
	      grep 'BENCH FAIL\|%Error\|Assertion failed' $$log | head -10; \
	      echo "FAIL bench-taps54 $$name, adc_clk period $$period ns, see $$log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
