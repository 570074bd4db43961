REVISION_B_DIR := build/revision_b
REVISION_B_PATCHES := eco/rtl.patch eco/bench.patch
REVISION_B_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: revision-b-copy revision-b-bench spare-sizing spare-reach

# copy of the frozen sources with the revision B patches
# The copy is made again on every call, so a change of content in a patch or a source always reaches it.
# Every path in the copy's design.json and rtl/files.f points into the copy, so both are read from the project root.
revision-b-copy:
	@for file in $(REVISION_B_PATCHES) design.json rtl/files.f; do \
	  [ -f $$file ] || { echo "FAIL revision-b-copy: $$file is missing"; exit 1; }; \
	done
	rm -rf $(REVISION_B_DIR)/rtl $(REVISION_B_DIR)/tb $(REVISION_B_DIR)/tests $(REVISION_B_DIR)/design.json
	mkdir -p $(REVISION_B_DIR)/tests
	cp -r rtl tb $(REVISION_B_DIR)/
	cp -r tests/cases $(REVISION_B_DIR)/tests/
	cp design.json $(REVISION_B_DIR)/
	@for patch in $(REVISION_B_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(REVISION_B_DIR) < $$patch \
	    || { echo "FAIL revision-b-copy: $$patch does not apply cleanly"; exit 1; }; \
	done
	python3 scripts/revision_b_paths.py $(REVISION_B_DIR)

# patched bench on the patched RTL, built as the sign-off bench builds it
REVISION_B_RUNS := +test=revision +test=overflow +test=fifo +test=spi
REVISION_B_MODELS := \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  eco/cell_models.v
REVISION_B_BENCH := $(REVISION_B_DIR)/bench

# The C++ is compiled at -O0, which builds in about two minutes against ten at the sign-off bench's -O1.
revision-b-bench: revision-b-copy
	@command -v verilator > /dev/null || { echo "FAIL revision-b-bench: verilator is not installed"; exit 1; }
	@for model in $(REVISION_B_MODELS); do \
	  [ -f $$model ] || { echo "FAIL revision-b-bench: $$model is missing"; exit 1; }; \
	done
	rm -rf $(REVISION_B_BENCH)
	mkdir -p $(REVISION_B_BENCH)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(REVISION_B_BENCH)/obj --cc --main --exe \
	  --prefix Vbench --top-module demod_chip_tb -o bench --x-initial unique --x-assign unique \
	  --output-groups 3 --output-split-cfuncs 1000 \
	  $$(python3 scripts/revision_b_paths.py --bench $(REVISION_B_DIR)/design.json) \
	  $(REVISION_B_MODELS) > $(REVISION_B_BENCH)/compile.log 2>&1 \
	  || { tail -20 $(REVISION_B_BENCH)/compile.log; echo "FAIL revision-b-bench: verilator"; exit 1; }
	$(MAKE) -s -C $(REVISION_B_BENCH)/obj -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 > $(REVISION_B_BENCH)/build.log 2>&1 \
	  || { tail -20 $(REVISION_B_BENCH)/build.log; echo "FAIL revision-b-bench: build"; exit 1; }
	@status=0; \
	for run in $(REVISION_B_RUNS); do \
	  log=$(REVISION_B_BENCH)/run.$${run#+}.log; \
	  $(REVISION_B_BENCH)/obj/bench +verilator+seed+1 $$run +period_ns=8.333 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS revision-b-bench $$run"; \
	  else \
	    grep 'BENCH FAIL\|%Error' $$log | head -10; \
	    echo "FAIL revision-b-bench $$run, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# revision B's own logic on the planned spare cell types
spare-sizing:
	@command -v yosys > /dev/null || { echo "FAIL spare-sizing: yosys is not installed"; exit 1; }
	@[ -f $(REVISION_B_LIB) ] || { echo "FAIL spare-sizing: $(REVISION_B_LIB) is missing"; exit 1; }
	mkdir -p $(REVISION_B_DIR)/sizing
	python3 scripts/spare_sizing.py liberty $(REVISION_B_LIB) $(REVISION_B_DIR)/sizing/spare_cells.lib
	SPARE_LIB=$(REVISION_B_DIR)/sizing/spare_cells.lib SPARE_NETLIST=$(REVISION_B_DIR)/sizing/revision_b_spare.json \
	  yosys -q -l $(REVISION_B_DIR)/sizing/yosys.log -c scripts/spare_sizing.tcl \
	  || { echo "FAIL spare-sizing: yosys, see $(REVISION_B_DIR)/sizing/yosys.log"; exit 1; }
	python3 scripts/spare_sizing.py count $(REVISION_B_DIR)/sizing/revision_b_spare.json $(REVISION_B_DIR)/spare_sizing.txt

# distance at which a spare cell still drives its load within the limits
spare-reach:
	@command -v sta > /dev/null || { echo "FAIL spare-reach: sta is not installed"; exit 1; }
	@[ -f $(REVISION_B_LIB) ] || { echo "FAIL spare-reach: $(REVISION_B_LIB) is missing"; exit 1; }
	mkdir -p $(REVISION_B_DIR)/reach
	SPARE_LIB=$(REVISION_B_LIB) SPARE_WORK=$(REVISION_B_DIR)/reach SPARE_REPORT=$(REVISION_B_DIR)/spare_reach.txt \
	  sta -no_init -no_splash -exit scripts/spare_reach.tcl > $(REVISION_B_DIR)/reach/sta.log 2>&1 \
	  || { tail -20 $(REVISION_B_DIR)/reach/sta.log; echo "FAIL spare-reach: sta"; exit 1; }
	@grep -q '^FAIL' $(REVISION_B_DIR)/spare_reach.txt && { echo "FAIL spare-reach"; exit 1; } || true
	cat $(REVISION_B_DIR)/spare_reach.txt
