# placement picture with one colour for each unit, the macros outlined and named
DEF ?= build/flow/results/demod_chip/final.def
OUT ?= build/flow/reports/units.png
CLOCK ?=

.PHONY: unit-picture clock-picture unit-picture-selftest

unit-picture:
	@test -f $(FLOW_VIEWS) || { echo "unit-picture: $(FLOW_VIEWS) is missing, so the LEF files are unknown"; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(DEF) $(OUT) --small $(OUT:.png=_small.png) $(if $(filter 1,$(CLOCK)),--clock) \
	  --lef $(if $(wildcard $(FLOW_VIEWS)),$(VIEW_LEFS))

clock-picture:
	@$(MAKE) --no-print-directory unit-picture CLOCK=1 OUT=$(FLOW_BUILD)/reports/clock_tree.png

unit-picture-selftest:
	$(PYTHON_EXE) tests/checks/unit_picture_test.py
