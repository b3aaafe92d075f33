# Datagram index unit tests and out-of-context timing

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/index
RTL   := $(ROOT)/rtl/index/dgram_index.v

SEED ?= 1
SIM  ?= verilator

.PHONY: test lint sim sim-icarus synth timing bugcheck clean

test: lint sim

lint:
	@echo "lint: verilator -Wall on dgram_index"
	verilator --lint-only -Wall --top-module dgram_index $(RTL)

sim:
	python3 run_tests.py --build $(BUILD)/unit-$(SIM) --seed $(SEED) --simulator $(SIM)

# Four-state run of the same scenarios, about forty times slower
sim-icarus:
	$(MAKE) sim SIM=icarus

synth: $(BUILD)/synth/dgram_index.json
	python3 check_netlist.py $<

$(BUILD)/synth/dgram_index.json: $(RTL)
	@mkdir -p $(BUILD)/synth
	@echo "synthesis: yosys synth_ecp5 -top dgram_index"
	yosys -q -l $(BUILD)/synth/synth.log -p "read_verilog $(RTL); synth_ecp5 -top dgram_index -json $@; tee -o $(BUILD)/synth/stat.txt stat"

timing: $(BUILD)/synth/dgram_index.json
	@mkdir -p $(BUILD)/pnr
	@echo "place and route: dgram_index out of context at 120 MHz, seed $(SEED)"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed $(SEED) \
	  --json $< --log $(BUILD)/pnr/pnr_seed$(SEED).log
	grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD" $(BUILD)/pnr/pnr_seed$(SEED).log

# Remove the port A check from the sweep, the relays from the grant, the clean-pass rule and the
# retired-value check from the epoch moves, in copies of the design; a test must fail on each
bugcheck:
	@mkdir -p $(BUILD)/bug
	sed -e 's/sweep_keep = ~sweep_hazard/sweep_keep = 4'"'"'b1111/' $(RTL) > $(BUILD)/bug/dgram_index.v
	@if cmp -s $(RTL) $(BUILD)/bug/dgram_index.v; then echo "bugcheck: the planted bug did not apply"; exit 1; fi
	@if python3 run_tests.py --build $(BUILD)/bug --rtl $(BUILD)/bug/dgram_index.v --only sweep_hazard_poison \
		--simulator $(SIM); then \
		echo "bugcheck: the hazard test passed a design without the port A check"; exit 1; \
	else echo "bugcheck: the hazard test caught the missing port A check"; fi
	sed -e 's/waiting       = req_coming | req_valid;/waiting       = req_valid;/' $(RTL) > $(BUILD)/bug/late_grant.v
	@if cmp -s $(RTL) $(BUILD)/bug/late_grant.v; then echo "bugcheck: the late grant did not apply"; exit 1; fi
	@if python3 run_tests.py --build $(BUILD)/bug_late --rtl $(BUILD)/bug/late_grant.v \
		--only sweep_hazard_insert_read_cycle --simulator $(SIM); then \
		echo "bugcheck: the hazard test passed a grant that ignores the link relays"; exit 1; \
	else echo "bugcheck: the hazard test caught a grant a cycle late"; fi
	sed -e 's/((pass_start \&\& pass_clean\[flush_port\]) ?/(pass_start ?/' $(RTL) > $(BUILD)/bug/dirty_pass.v
	@if cmp -s $(RTL) $(BUILD)/bug/dirty_pass.v; then echo "bugcheck: the dirty pass bug did not apply"; exit 1; fi
	@if python3 run_tests.py --build $(BUILD)/bug_dirty --rtl $(BUILD)/bug/dirty_pass.v \
		--only epoch_unclean_pass --simulator $(SIM); then \
		echo "bugcheck: the epoch test passed a design that frees a value after a pass with a dropped write"; exit 1; \
	else echo "bugcheck: the epoch test caught a value freed after a dirty pass"; fi
	sed -e 's/= want\[flush_port\] && retired.*;/= want[flush_port];/' $(RTL) > $(BUILD)/bug/reuse.v
	@if cmp -s $(RTL) $(BUILD)/bug/reuse.v; then echo "bugcheck: the epoch reuse bug did not apply"; exit 1; fi
	@if python3 run_tests.py --build $(BUILD)/bug_reuse --rtl $(BUILD)/bug/reuse.v \
		--only epoch_burst --simulator $(SIM); then \
		echo "bugcheck: the epoch test passed a design that reuses a retired value"; exit 1; \
	else echo "bugcheck: the epoch test caught a retired value reused"; fi

clean:
	rm -rf $(BUILD)/unit-verilator $(BUILD)/unit-icarus $(BUILD)/synth $(BUILD)/pnr $(BUILD)/bug $(BUILD)/bug_late \
	  $(BUILD)/bug_dirty $(BUILD)/bug_reuse
