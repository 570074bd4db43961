# placement picture with one colour for each unit, the macros outlined and named
DEF ?= build/flow/results/demod_chip/final.def
OUT ?= build/flow/reports/units.png

.PHONY: unit-picture unit-picture-selftest

unit-picture:
	@test -f $(FLOW_VIEWS) || { echo "unit-picture: $(FLOW_VIEWS) is missing, so the LEF files are unknown"; exit 1; }
	$(PYTHON_EXE) scripts/unit_picture.py $(DEF) $(OUT) --small $(OUT:.png=_small.png) --lef $(if $(wildcard $(FLOW_VIEWS)),$(VIEW_LEFS))

unit-picture-selftest:
	$(PYTHON_EXE) tests/checks/unit_picture_test.py
