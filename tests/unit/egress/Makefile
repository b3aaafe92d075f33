# Egress unit tests

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/egress
RTL   := $(ROOT)/rtl
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

.PHONY: all merge release flush flush-pulse context lint synth pnr clean

all: lint merge release flush flush-pulse context

LINKS := $(RTL)/sram/pair_sram_port.v $(RTL)/sram/sram_arbiter.v $(RTL)/common/credit_link.v \
         $(RTL)/common/relay_pipe.v ../links/sram_queue_model.v

# Lint every module
lint:
	@echo "== lint rtl/egress"
	verilator --lint-only -Wall --top-module egress_merge $(RTL)/egress/egress_merge.v $(RTL)/common/crc32.v
	verilator --lint-only -Wall --top-module release_context $(RTL)/egress/release_context.v

# Egress merge against Python-computed frames
merge:
	@echo "== egress merge"
	@mkdir -p $(BUILD)/merge
	python3 gen_merge_vectors.py $(BUILD)/merge 240 1
	$(IVERILOG) -o $(BUILD)/merge/tb.vvp tb_egress_merge.v $(RTL)/egress/egress_merge.v \
	  $(RTL)/common/crc32.v $(RTL)/common/xfifo.v $(RTL)/common/gray_step_check.v
	cd $(BUILD)/merge && vvp -n tb.vvp $$(cat plusargs) | tee run.log
	@grep -q '^PASS' $(BUILD)/merge/run.log

# Four release contexts behind their pair ports, links and the arbiter,
# with tracker traffic and a behavioural SRAM
release:
	@echo "== release contexts in four pairs"
	@mkdir -p $(BUILD)/release
	python3 gen_release_vectors.py $(BUILD)/release 1
	$(IVERILOG) -o $(BUILD)/release/tb.vvp tb_release_pairs.v $(RTL)/egress/release_context.v $(LINKS)
	cd $(BUILD)/release && vvp -n tb.vvp $$(cat plusargs) | tee run.log
	@grep -q '^PASS' $(BUILD)/release/run.log

# Release context flush with records waiting
flush:
	@echo "== release context flush"
	@mkdir -p $(BUILD)/flush
	$(IVERILOG) -o $(BUILD)/flush/tb.vvp tb_release_flush.v $(RTL)/egress/release_context.v $(LINKS)
	cd $(BUILD)/flush && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/flush/run.log

# The same with the one-cycle flush that a storage reset gives the context,
# during the header walk of a command (3 and 12 cycles in) and with the
# front end idle (400)
flush-pulse:
	@echo "== release context, one-cycle flush"
	@mkdir -p $(BUILD)/flush-pulse
	@status=0; for delay in 3 12 400; do \
		$(IVERILOG) -o $(BUILD)/flush-pulse/delay$$delay.vvp -Ptb_release_flush.PULSE=1 \
		  -Ptb_release_flush.PULSE_DELAY=$$delay tb_release_flush.v $(RTL)/egress/release_context.v $(LINKS) || exit 1; \
		(cd $(BUILD)/flush-pulse && vvp -n delay$$delay.vvp > delay$$delay.log); \
		grep -v 'record .* out' $(BUILD)/flush-pulse/delay$$delay.log | head -12; \
		grep -q '^PASS' $(BUILD)/flush-pulse/delay$$delay.log || status=1; \
	done; exit $$status

# Release context with single-cycle flush pulses at every point of its work
context:
	@echo "== release context flush pulses"
	@mkdir -p $(BUILD)/context
	$(IVERILOG) -o $(BUILD)/context/tb.vvp tb_context_flush.v $(RTL)/egress/release_context.v
	cd $(BUILD)/context && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/context/run.log

# Synthesis of each module, each placed and routed alone
SYNTH := $(BUILD)/synth
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed 1

synth: $(SYNTH)/egress_merge.json $(SYNTH)/release_context.json

$(SYNTH)/egress_merge.json: $(RTL)/egress/egress_merge.v $(RTL)/common/crc32.v
	@mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/egress_merge.log -p "read_verilog $^; synth_ecp5 -top egress_merge; tee -o $(SYNTH)/egress_merge.stat stat; write_json $@"

$(SYNTH)/release_context.json: $(RTL)/egress/release_context.v
	@mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/release_context.log -p "read_verilog $^; synth_ecp5 -top release_context; tee -o $(SYNTH)/release_context.stat stat; write_json $@"

pnr: $(SYNTH)/egress_merge.json $(SYNTH)/release_context.json
	$(NEXTPNR) --json $(SYNTH)/egress_merge.json --report $(SYNTH)/egress_merge_pnr.json -l $(SYNTH)/egress_merge_pnr.log
	$(NEXTPNR) --json $(SYNTH)/release_context.json --report $(SYNTH)/release_context_pnr.json -l $(SYNTH)/release_context_pnr.log
	@for module in egress_merge release_context; do grep "Max frequency" $(SYNTH)/$${module}_pnr.log | tail -n 1; done

clean:
	rm -rf $(BUILD)/merge $(BUILD)/release $(BUILD)/flush $(BUILD)/flush-pulse $(BUILD)/context $(SYNTH)
