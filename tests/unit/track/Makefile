# Tracker unit tests and out-of-context timing

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/track

RTL := $(addprefix $(ROOT)/rtl/track/,tracker.v hole_update.v egress_credit.v ring_alloc.v key_hash.v resume_walk.v \
         source_budget.v) \
       $(ROOT)/rtl/walk/token_bucket.v
INCLUDES := -I$(ROOT)/rtl/walk -I$(ROOT)/rtl/track

SEED ?= 1

.PHONY: test lint timing clean

test: lint
	python3 run_tests.py --build $(BUILD)/unit --seed 1 --stall 30
	python3 run_tests.py --build $(BUILD)/unit_busy --seed 2 --stall 60

lint:
	@echo "lint: verilator -Wall on tracker and its submodules"
	verilator --lint-only -Wall $(INCLUDES) --top-module tracker $(RTL)

timing: $(BUILD)/pnr/tracker.json
	@echo "place and route: tracker out of context at 120 MHz, seed $(SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed $(SEED) \
	  --json $< --log $(BUILD)/pnr/pnr_seed$(SEED).log
	grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW" $(BUILD)/pnr/pnr_seed$(SEED).log

$(BUILD)/pnr/tracker.json: $(RTL) $(ROOT)/rtl/track/descriptor_fields.vh $(ROOT)/rtl/walk/job_fields.vh
	@mkdir -p $(BUILD)/pnr
	@echo "synthesis: yosys synth_ecp5 -top tracker"
	yosys -q -l $(BUILD)/pnr/synth.log -p "read_verilog $(INCLUDES) $(RTL); synth_ecp5 -top tracker -json $@; tee -o $(BUILD)/pnr/synth_stat.txt stat"

clean:
	rm -rf $(BUILD)/unit $(BUILD)/unit_busy $(BUILD)/pnr
