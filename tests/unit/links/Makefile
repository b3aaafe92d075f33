# Unit tests of the links between the pairs and the shared units

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/links
RTL   := $(ROOT)/rtl
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

CREDIT_LINK := $(RTL)/common/credit_link.v
RELAY_PIPE  := $(RTL)/common/relay_pipe.v
INDEX_LINK  := $(RTL)/index/index_link.v
PAIR_PORT   := $(RTL)/sram/pair_sram_port.v
ARBITER     := $(RTL)/sram/sram_arbiter.v

.PHONY: all lint credit index port arbiter bugcheck clean

all: lint credit index port arbiter

# Lint each link module
lint:
	@echo "== lint the link modules"
	verilator --lint-only -Wall --top-module credit_link $(CREDIT_LINK)
	verilator --lint-only -Wall --top-module relay_pipe $(RELAY_PIPE)
	verilator --lint-only -Wall --top-module index_link $(INDEX_LINK)
	verilator --lint-only -Wall --top-module pair_sram_port $(PAIR_PORT)
	verilator --lint-only -Wall --top-module sram_arbiter $(ARBITER)

# Credit link with one relay stage as built, and with two
credit:
	@echo "== credit link"
	@mkdir -p $(BUILD)/credit
	$(IVERILOG) -o $(BUILD)/credit/relay1.vvp tb_credit_link.v $(CREDIT_LINK)
	$(IVERILOG) -o $(BUILD)/credit/relay2.vvp -Ptb_credit_link.RELAY=2 -Ptb_credit_link.SEED=2 \
	  tb_credit_link.v $(CREDIT_LINK)
	cd $(BUILD)/credit && vvp -n relay1.vvp | tee relay1.log && vvp -n relay2.vvp | tee relay2.log
	@grep -q '^PASS' $(BUILD)/credit/relay1.log
	@grep -q '^PASS' $(BUILD)/credit/relay2.log

# Index request link
index:
	@echo "== index link"
	@mkdir -p $(BUILD)/index
	$(IVERILOG) -o $(BUILD)/index/tb.vvp tb_index_link.v $(INDEX_LINK)
	cd $(BUILD)/index && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/index/run.log

# SRAM port of one pair
port:
	@echo "== pair SRAM port"
	@mkdir -p $(BUILD)/port
	$(IVERILOG) -o $(BUILD)/port/tb.vvp tb_pair_port.v $(PAIR_PORT)
	cd $(BUILD)/port && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/port/run.log

# Arbiter behind four credit links, behavioural SRAM behind the queue
arbiter:
	@echo "== SRAM arbiter with four links"
	@mkdir -p $(BUILD)/arbiter
	$(IVERILOG) -o $(BUILD)/arbiter/tb.vvp tb_arbiter_links.v sram_queue_model.v $(ARBITER) \
	  $(CREDIT_LINK) $(RELAY_PIPE)
	cd $(BUILD)/arbiter && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/arbiter/run.log

# Plant one bug in a copy of each module; its test must fail
BUG := $(BUILD)/bug

define expect_failure
	@if cmp -s $(2) $(BUG)/$(1).v; then echo "bugcheck: the $(1) bug did not apply"; exit 1; fi
	$(IVERILOG) -o $(BUG)/$(1).vvp $(3) $(BUG)/$(1).v $(4)
	cd $(BUG) && vvp -n $(1).vvp > $(1).log || true
	@if grep -q '^PASS' $(BUG)/$(1).log; then echo "bugcheck: the test passed the $(1) bug"; exit 1; \
	elif grep -q '^FAIL' $(BUG)/$(1).log; then grep -m 2 '^FAIL' $(BUG)/$(1).log; \
		echo "bugcheck: the test caught the $(1) bug"; \
	else echo "bugcheck: the test of the $(1) bug did not finish"; exit 1; fi
endef

bugcheck:
	@mkdir -p $(BUG)
	sed -e 's/+ {{DEPTH_BITS{1.b0}}, credit_back};/+ {{(DEPTH_BITS-1){1'"'"'b0}}, credit_back, 1'"'"'b0};/' \
	  $(CREDIT_LINK) > $(BUG)/credit_double.v
	$(call expect_failure,credit_double,$(CREDIT_LINK),tb_credit_link.v,)
	sed -e 's/credit_back & credit_marked}/credit_back}/' $(CREDIT_LINK) > $(BUG)/credit_marked.v
	$(call expect_failure,credit_marked,$(CREDIT_LINK),tb_credit_link.v,)
	sed -e 's/assign in_ready = credit & (~in_delete | writes_idle) & ~rst;/assign in_ready = credit \& ~rst;/' \
	  $(INDEX_LINK) > $(BUG)/index_delete.v
	$(call expect_failure,index_delete,$(INDEX_LINK),tb_index_link.v,)
	sed -e 's/credit      <= (credit & ~accept) | answered;/credit      <= 1'"'"'b1;/' $(INDEX_LINK) > $(BUG)/index_credit.v
	$(call expect_failure,index_credit,$(INDEX_LINK),tb_index_link.v,)
	sed -e 's/assign out_coming = relay_valid;/assign out_coming = send_valid;/' $(INDEX_LINK) > $(BUG)/index_coming.v
	$(call expect_failure,index_coming,$(INDEX_LINK),tb_index_link.v,)
	sed -e 's/context_want & ~tracker_valid & link_ready/context_want \& link_ready/' \
	  $(PAIR_PORT) > $(BUG)/port_priority.v
	$(call expect_failure,port_priority,$(PAIR_PORT),tb_pair_port.v,)
	sed -e 's/localparam CONTEXT_READS = 8;/localparam CONTEXT_READS = 9;/' $(PAIR_PORT) > $(BUG)/port_context_limit.v
	$(call expect_failure,port_context_limit,$(PAIR_PORT),tb_pair_port.v,)
	sed -e 's/if (accept)$$/if (1'"'"'b0)/' $(ARBITER) > $(BUG)/arbiter_fixed.v
	$(call expect_failure,arbiter_fixed,$(ARBITER),tb_arbiter_links.v sram_queue_model.v,$(CREDIT_LINK) $(RELAY_PIPE))
	sed -e 's/wire take_abort = (flushing | abort) & ~tag_empty;/wire take_abort = 1'"'"'b0;/' \
	  $(ARBITER) > $(BUG)/arbiter_abort.v
	$(call expect_failure,arbiter_abort,$(ARBITER),tb_arbiter_links.v sram_queue_model.v,$(CREDIT_LINK) $(RELAY_PIPE))

clean:
	rm -rf $(BUILD)
