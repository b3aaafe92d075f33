# Fragment screen build and test
BUILD   ?= build
PYTHON  ?= python3
# Sign-off seed of place and route (runs/mended_layout.md)
SEED    ?= 2
SEEDS   ?= 1 2 3 4
SIM_JOBS ?= 8
RTL     := $(shell grep -v -e '^\#' -e '^+' flow/rtl.f)
INCDIRS := $(patsubst +incdir+%,-I%,$(shell grep '^+incdir+' flow/rtl.f))
CASES   := $(sort $(wildcard tests/cases/*.json))

.PHONY: test lint unit unit-io unit-walk unit-track unit-budget unit-index unit-links unit-sram unit-egress unit-host \
        unit-tb model-test cases-check sim synth pack pnr pnr-seeds bit timing crossings \
        flow-selftest pins pins-selftest clocks-check mutants budget-faults model tools-check release long gate xcheck coverage clean

# Everything CI runs
test: pins pins-selftest clocks-check flow-selftest lint unit model-test cases-check sim synth pack mutants
	@echo "test: all checks passed"

# Lint the whole design
# SYNCASYNCNET is waived: every domain reset asserts asynchronously and
# releases synchronously, and one reset net drives both the synchronous
# logic and the asynchronously set flush-acknowledge flops of the FIFOs.
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ps/1ps $(INCDIRS) --top-module screen_top \
	  $(RTL) tb/sim/ecp5_prims.v 2>&1 | tee $(BUILD)/lint/lint.log
	@! grep -q '^%' $(BUILD)/lint/lint.log || (echo "lint: warnings or errors above"; exit 1)
	@echo "lint: clean"

# Unit tests of each block
unit: unit-io unit-walk unit-track unit-budget unit-index unit-links unit-sram unit-egress unit-host unit-tb

unit-io:
	cd tests/unit/io && ./run.sh
unit-walk:
	$(MAKE) -C tests/unit/walk all
unit-track:
	$(MAKE) -C tests/unit/track test
unit-budget:
	$(MAKE) -C tests/unit/budget all
unit-index:
	$(MAKE) -C tests/unit/index test
unit-links:
	$(MAKE) -C tests/unit/links all
unit-sram:
	$(MAKE) -C tests/unit/sram all
unit-egress:
	$(MAKE) -C tests/unit/egress all
unit-host:
	$(MAKE) -C tests/unit/host all
unit-tb:
	tests/unit/tb/run_selfcheck.sh

# Reference model tests and case freshness
model-test:
	$(PYTHON) -m pytest -q tests/model
cases-check:
	$(PYTHON) tools/gen_cases.py --check

# Top-level testbench on every CI case; listed misses may fail, nothing else
sim:
	@mkdir -p $(BUILD)/sim
	tb/run_cases.sh -j $(SIM_JOBS) $(CASES) | tee $(BUILD)/sim/summary.txt || true
	$(PYTHON) tools/check_misses.py $(BUILD)/sim/summary.txt tests/known_misses.tsv --expected $(words $(CASES))

# Synthesis, packing, place and route, bitstream
$(BUILD)/synth/screen.json: $(RTL) flow/rtl.f flow/synth.sh
	$(PYTHON) flow/stage.py synth $@ $(RTL) flow/rtl.f flow/synth.sh -- flow/synth.sh flow/rtl.f $@

synth: $(BUILD)/synth/screen.json

pack: $(BUILD)/synth/screen.json
	flow/pack.sh $(BUILD)/synth/screen.json $(BUILD)/pack

pnr: $(BUILD)/synth/screen.json
	flow/pnr.sh $(SEED) $(BUILD)/synth/screen.json $(BUILD)/pnr
	$(PYTHON) tools/timing_report.py $(BUILD)/pnr/seed$(SEED)

# Seeds side by side; the sign-off seed SEED and at least one other must
# meet every clock. A seed that routes normally takes about 35 minutes on a
# machine of its own (runs/closure_runs.md), so a seed still running at
# PNR_LIMIT, 1.7 times that, is stopped and counted as failed.
PNR_LIMIT ?= 3600

pnr-seeds: $(BUILD)/synth/screen.json
	@for seed in $(SEEDS); do PNR_LIMIT=$(PNR_LIMIT) flow/pnr.sh $$seed $(BUILD)/synth/screen.json $(BUILD)/pnr & done; wait
	@status=0; $(PYTHON) tools/seed_summary.py $(BUILD)/pnr $(SEEDS) --signoff $(SEED) > $(BUILD)/pnr/seeds.txt || status=$$?; \
	  cat $(BUILD)/pnr/seeds.txt; exit $$status

# The bitstream only of a seed that meets every clock
bit:
	$(PYTHON) tools/timing_report.py $(BUILD)/pnr/seed$(SEED) > $(BUILD)/pnr/seed$(SEED)/timing.txt
	flow/bit.sh $(SEED) $(BUILD)/pnr

crossings:
	$(PYTHON) tools/crossing_check.py $(BUILD)/pnr/seed$(SEED)

# The timing report and the crossing check on good and bad runs of small designs and on run excerpts
flow-selftest:
	flow/selftest.sh $(BUILD)/flow/selftest

# Clock targets of the flow against the specification, and the check
# must reject a copy with one target raised
clocks-check:
	$(PYTHON) tools/check_clocks.py
	@mkdir -p $(BUILD)/pins
	sed -e 's/^\(core_clk .*\) 90$$/\1 80/' flow/clocks.txt > $(BUILD)/pins/clocks_eased.txt
	@if $(PYTHON) tools/check_clocks.py --clocks $(BUILD)/pins/clocks_eased.txt > $(BUILD)/pins/clocks_eased.log; then \
		echo "clocks-check: the check passed an eased core_clk target"; exit 1; \
	else echo "clocks-check: the check rejected an eased core_clk target as it should"; fi

# Pin plan against the package database
pins:
	$(PYTHON) tools/check_pins.py --lpf constraints/screen.lpf --top rtl/screen_top.v

# The pin check must fail on a broken copy of the constraints
pins-selftest:
	@mkdir -p $(BUILD)/pins
	sed -e 's/SITE "P3"/SITE "P4"/' -e 's/SITE "R1"/SITE "W2"/' constraints/screen.lpf > $(BUILD)/pins/broken.lpf
	sed -e 's/SITE "K2"/SITE "L5"/' constraints/screen.lpf > $(BUILD)/pins/moved.lpf
	@for plan in broken moved; do \
		if $(PYTHON) tools/check_pins.py --lpf $(BUILD)/pins/$$plan.lpf --top rtl/screen_top.v > $(BUILD)/pins/$$plan.log; then \
			echo "pins-selftest: the check passed the $$plan pin plan"; exit 1; \
		else echo "pins-selftest: the check rejected the $$plan pin plan as it should"; fi; \
	done

# Planted bugs must each be caught
MUTANT_JOBS ?= 3

mutants:
	$(PYTHON) tools/mutate.py run --jobs $(MUTANT_JOBS)

# Each top-level budget case must fail on its planted fault, outside CI
BUDGET_FAULT_JOBS ?= 4

budget-faults:
	$(PYTHON) tools/budget_faults.py --jobs $(BUDGET_FAULT_JOBS)

# Protocol models, outside CI
model:
	$(MAKE) -C protocol model

# Full-length runs of the long cases, outside CI
.PHONY: long
LONG_JOBS ?= 6
long:
	$(PYTHON) tools/long_run.py --jobs $(LONG_JOBS)

# Release checks of the testbench, outside CI
# Gate-level smoke run on the netlist of the flow's own synthesis
GATE_CASE    ?= tests/cases/forged_shim.json
GATE_NETLIST := $(BUILD)/gate/netlist.v
GATE_TIMEOUT ?= 1800

$(GATE_NETLIST): $(BUILD)/synth/screen.json tb/gate/synth_netlist.sh
	$(PYTHON) flow/stage.py gate-netlist $@ $^ -- tb/gate/synth_netlist.sh --from-json $< $@

gate: $(GATE_NETLIST)
	tb/run_case.sh $(GATE_CASE) --dut gate --netlist $(GATE_NETLIST) --timeout $(GATE_TIMEOUT)

# Four-state run from reset in Icarus
xcheck:
	tb/icarus/run_xcheck.sh rtl

# Line coverage over the CI cases, against the bar in tb/coverage_report.py
COVERAGE_JOBS    ?= 3
COVERAGE_TIMEOUT ?= 1800

coverage:
	tb/coverage.sh -j $(COVERAGE_JOBS) --timeout $(COVERAGE_TIMEOUT) $(CASES)

# Tools of the full-size runs, checked before the first stage
RELEASE_TOOLS := yosys nextpnr-ecp5 ecppack verilator iverilog rumur g++ make python3 timeout

tools-check:
	@missing=""; for tool in $(RELEASE_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	  $(PYTHON) -c "import pytest" 2> /dev/null || missing="$$missing pytest"; \
	  if [ -n "$$missing" ]; then echo "tools-check: missing:$$missing (see Prerequisites in README.md)"; exit 1; fi; \
	  echo "tools-check: $(RELEASE_TOOLS) pytest found"

# Every full-size result from committed files, outside CI
release: tools-check
	$(MAKE) synth pack
	$(MAKE) pnr-seeds
	$(MAKE) crossings bit
	$(MAKE) long gate xcheck coverage model

clean:
	rm -rf $(BUILD)/*
