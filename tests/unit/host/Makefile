# Host unit tests

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/egress/host
RTL   := $(ROOT)/rtl
IVERILOG := iverilog -g2012 -Wall -Wno-timescale
HOST_RTL := $(RTL)/host/host_block.v $(RTL)/host/spi_target.v $(RTL)/host/regs.v \
            $(RTL)/host/stats.v $(RTL)/host/mdio_master.v $(RTL)/common/sync_bit.v

.PHONY: all lint stats host clean

all: lint stats host

# Lint every module
lint:
	@echo "== lint rtl/host"
	verilator --lint-only -Wall --top-module host_block $(HOST_RTL)

# Statistics with every line pulsing
stats:
	@echo "== statistics"
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_stats.vvp tb_stats.v $(RTL)/host/stats.v
	cd $(BUILD) && vvp -n tb_stats.vvp | tee stats.log
	@grep -q '^PASS' $(BUILD)/stats.log

# SPI, registers, counters and MDIO through the pins
host:
	@echo "== host block over SPI"
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_host.vvp tb_host_block.v $(HOST_RTL)
	cd $(BUILD) && vvp -n tb_host.vvp | tee host.log
	@grep -q '^PASS' $(BUILD)/host.log

clean:
	rm -rf $(BUILD)

# Synthesis of each module, and the statistics block placed and routed alone
SYNTH := $(BUILD)/synth
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed 1
MODULES := spi_target regs stats mdio_master host_block

.PHONY: synth pnr

synth: $(foreach module,$(MODULES),$(SYNTH)/$(module).json)

$(SYNTH)/%.json: $(HOST_RTL)
	@mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/$*.log -p "read_verilog $(HOST_RTL); synth_ecp5 -top $*; tee -o $(SYNTH)/$*.stat stat; write_json $@"

pnr: $(SYNTH)/stats.json
	$(NEXTPNR) --json $< --report $(SYNTH)/stats_pnr.json -l $(SYNTH)/stats_pnr.log
	@grep "Max frequency" $(SYNTH)/stats_pnr.log | tail -n 1
