# Fragment screen build and test
BUILD   ?= build
PYTHON  ?= python3

.PHONY: test pins pins-selftest

test: pins pins-selftest

# check the pin plan against the package database
pins:
	$(PYTHON) tools/check_pins.py --lpf constraints/screen.lpf --top rtl/screen_top.v

# check that the pin check fails on a broken copy of the constraints
pins-selftest:
	@mkdir -p $(BUILD)/pins
	sed -e 's/SITE "P3"/SITE "P4"/' -e 's/SITE "R1"/SITE "W2"/' constraints/screen.lpf > $(BUILD)/pins/broken.lpf
	@if $(PYTHON) tools/check_pins.py --lpf $(BUILD)/pins/broken.lpf --top rtl/screen_top.v > $(BUILD)/pins/broken.log; then \
		echo "pins-selftest: the check passed a broken pin plan"; exit 1; \
	else echo "pins-selftest: the check rejected the broken pin plan as it should"; fi
