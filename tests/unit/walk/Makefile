# Walker unit tests, lint, synthesis and out-of-context timing

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/walk
WALK  := $(ROOT)/rtl/walk
SEED  ?= 1

.PHONY: all test lint synth timing

all: lint test

test:
	./run_tests.sh

lint:
	verilator --lint-only -Wall -I$(WALK) $(WALK)/walker.v $(WALK)/token_bucket.v
	verilator --lint-only -Wall $(WALK)/token_bucket.v
	verilator --lint-only -Wall $(WALK)/frag_buffer.v

synth: $(BUILD)/synth/walker.json
	yosys -p "read_verilog $(WALK)/frag_buffer.v; synth_ecp5 -top frag_buffer; stat" > $(BUILD)/synth/frag_buffer_yosys.log
	@echo "walker:"; grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|MULT18X18D)$$" $(BUILD)/synth/walker_yosys.log | sort -u
	@echo "frag_buffer:"; grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD)$$" $(BUILD)/synth/frag_buffer_yosys.log | sort -u

$(BUILD)/synth/walker.json: $(WALK)/walker.v $(WALK)/token_bucket.v $(WALK)/job_fields.vh
	mkdir -p $(BUILD)/synth
	yosys -p "read_verilog -I$(WALK) $(WALK)/walker.v $(WALK)/token_bucket.v; synth_ecp5 -top walker -json $@; stat" > $(BUILD)/synth/walker_yosys.log

# Run synth first when timing several seeds in parallel
timing: $(BUILD)/synth/walker.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed $(SEED) \
	  --json $(BUILD)/synth/walker.json --report $(BUILD)/synth/walker_seed$(SEED).json \
	  > $(BUILD)/synth/walker_nextpnr_seed$(SEED).log 2>&1
	@grep "Max frequency" $(BUILD)/synth/walker_nextpnr_seed$(SEED).log | tail -1
