# SRAM subsystem unit tests

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/sram
RTL   := $(ROOT)/rtl
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

SOURCES := $(RTL)/sram/sram_subsystem.v $(RTL)/sram/sram_arbiter.v $(RTL)/sram/sram_ctrl.v \
           $(RTL)/sram/sram_phy.v $(RTL)/sram/secded72.v $(RTL)/common/xfifo.v $(RTL)/common/gray_step_check.v
CONTROLLER := $(RTL)/sram/sram_ctrl.v $(RTL)/sram/sram_phy.v $(RTL)/sram/secded72.v $(RTL)/common/xfifo.v \
              $(RTL)/common/gray_step_check.v
MODELS  := $(ROOT)/tb/models/zbt_sram.v $(ROOT)/tb/sim/ecp5_prims.v \
           $(RTL)/common/reset_sync.v
LINKS   := $(RTL)/sram/pair_sram_port.v $(RTL)/common/credit_link.v $(RTL)/common/relay_pipe.v

.PHONY: all lint secded subsystem corners throughput turnaround first-cycle verilator pack timing clean

all: lint secded subsystem corners throughput turnaround first-cycle verilator

# Lint the RTL and the SRAM model
# SYNCASYNCNET is waived: the domain resets drive synchronous logic and the
# asynchronously set flush acknowledges of the crossing FIFOs.
lint:
	@echo "== lint rtl/sram and the ZBT model"
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --timescale 1ps/1ps --top-module sram_subsystem $(SOURCES) \
	  $(ROOT)/tb/sim/ecp5_prims.v
	verilator --lint-only -Wall --timing $(ROOT)/tb/models/zbt_sram.v

# Every single and double error of the code
secded:
	@echo "== secded72 exhaustive"
	@mkdir -p $(BUILD)/secded
	$(IVERILOG) -o $(BUILD)/secded/tb.vvp tb_secded72.v $(RTL)/sram/secded72.v
	cd $(BUILD)/secded && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/secded/run.log

# Pair ports and links, arbiter, controller, pins and SRAM model with the real clocks
subsystem:
	@echo "== subsystem, nominal return delay"
	@mkdir -p $(BUILD)/subsystem
	$(IVERILOG) -o $(BUILD)/subsystem/tb.vvp tb_sram.v $(SOURCES) $(LINKS) $(MODELS)
	cd $(BUILD)/subsystem && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/subsystem/run.log

# Shortest and longest assumed round trip through pads and board
corners:
	@echo "== subsystem, return delay corners"
	@mkdir -p $(BUILD)/corners
	$(IVERILOG) -o $(BUILD)/corners/fast.vvp -Ptb_sram.RETURN_DELAY=3000 -Ptb_sram.SEED=2 \
	  -Ptb_sram.ACCESSES=1500 tb_sram.v $(SOURCES) $(LINKS) $(MODELS)
	$(IVERILOG) -o $(BUILD)/corners/slow.vvp -Ptb_sram.RETURN_DELAY=5700 -Ptb_sram.SEED=3 \
	  -Ptb_sram.ACCESSES=1500 tb_sram.v $(SOURCES) $(LINKS) $(MODELS)
	cd $(BUILD)/corners && vvp -n fast.vvp | tee fast.log && vvp -n slow.vvp | tee slow.log
	@grep -q '^PASS' $(BUILD)/corners/fast.log
	@grep -q '^PASS' $(BUILD)/corners/slow.log

# Cost of the write-to-read turnaround cycle
throughput:
	@echo "== throughput without the turnaround cycle, for comparison only"
	@mkdir -p $(BUILD)/throughput
	$(IVERILOG) -o $(BUILD)/throughput/tb.vvp -Ptb_sram.GAP=0 -Ptb_sram.THROUGHPUT_ONLY=1 \
	  -Ptb_sram.ACCESSES=6000 tb_sram.v $(SOURCES) $(LINKS) $(MODELS)
	cd $(BUILD)/throughput && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/throughput/run.log

# Idle cycles between the drivers of the data pins, on the controller alone
# The check must also fail once without each idle cycle.
turnaround:
	@echo "== bus turnaround at the SRAM pins"
	@mkdir -p $(BUILD)/turnaround
	$(IVERILOG) -o $(BUILD)/turnaround/tb.vvp tb_turnaround.v $(CONTROLLER) $(MODELS)
	$(IVERILOG) -o $(BUILD)/turnaround/no_read_gap.vvp -Ptb_turnaround.READ_TO_WRITE_GAP=0 \
	  -Ptb_turnaround.ACCESSES=1000 tb_turnaround.v $(CONTROLLER) $(MODELS)
	$(IVERILOG) -o $(BUILD)/turnaround/no_write_gap.vvp -Ptb_turnaround.WRITE_TO_READ_GAP=0 \
	  -Ptb_turnaround.ACCESSES=1000 tb_turnaround.v $(CONTROLLER) $(MODELS)
	cd $(BUILD)/turnaround && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/turnaround/run.log
	@echo "== bus turnaround without the read-to-write idle cycle, which the test must reject"
	cd $(BUILD)/turnaround && vvp -n no_read_gap.vvp > no_read_gap.log; tail -n 4 no_read_gap.log
	@! grep -q '^PASS' $(BUILD)/turnaround/no_read_gap.log
	@grep -q 'FPGA drives the data pins in the cycle after the SRAM drove read data' $(BUILD)/turnaround/no_read_gap.log
	@echo "== bus turnaround without the write-to-read idle cycle, which the test must reject"
	cd $(BUILD)/turnaround && vvp -n no_write_gap.vvp > no_write_gap.log; tail -n 4 no_write_gap.log
	@! grep -q '^PASS' $(BUILD)/turnaround/no_write_gap.log
	@grep -q 'SRAM drives the data pins in the cycle after the FPGA drove write data' $(BUILD)/turnaround/no_write_gap.log
	@echo "turnaround: the test passes with both idle cycles and rejects the controller without either"

# A request in the first core cycle after each reset ends
first-cycle:
	@echo "== requests in the first cycle after a reset"
	@mkdir -p $(BUILD)/first_cycle
	$(IVERILOG) -o $(BUILD)/first_cycle/tb.vvp tb_first_cycle.v $(SOURCES) $(RTL)/common/credit_link.v $(MODELS)
	cd $(BUILD)/first_cycle && vvp -n tb.vvp | tee run.log
	@grep -q '^PASS' $(BUILD)/first_cycle/run.log

# The same test under Verilator, which runs the top-level testbench
verilator:
	@echo "== subsystem under Verilator"
	@mkdir -p $(BUILD)/verilator
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram \
	  -Mdir $(BUILD)/verilator/obj tb_sram.v $(SOURCES) $(LINKS) $(MODELS) > $(BUILD)/verilator/build.log
	cd $(BUILD)/verilator && ./obj/Vtb_sram | tee run.log
	@grep -q '^PASS' $(BUILD)/verilator/run.log

# Place the subsystem with its pins and check the I/O-cell registers
pack:
	@echo "== placement with the SRAM pins"
	@mkdir -p $(BUILD)/pack
	grep -E '"(sram_|osc_125|host_rst_n|host_int_n)' $(ROOT)/constraints/screen.lpf > $(BUILD)/pack/pack.lpf
	cd $(BUILD)/pack && yosys -q -l synth.log -p "read_verilog $(CURDIR)/pack_top.v $(SOURCES) \
	  $(RTL)/common/reset_sync.v; synth_ecp5 -top pack_top -json pack.json"
	cd $(BUILD)/pack && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pack.json \
	  --lpf pack.lpf --write routed.json --seed 1 --log pnr.log > /dev/null 2>&1
	@grep 'Max frequency' $(BUILD)/pack/pnr.log | tail -2
	python3 check_iologic.py $(BUILD)/pack/routed.json

# Controller and SECDED alone, and the arbiter alone, a third above their clocks
timing:
	@echo "== out-of-context timing"
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && yosys -q -l ctrl_synth.log -p "read_verilog $(RTL)/sram/sram_ctrl.v \
	  $(RTL)/sram/secded72.v $(RTL)/common/xfifo.v; synth_ecp5 -top sram_ctrl -json ctrl.json; stat"
	cd $(BUILD)/timing && yosys -q -l arbiter_synth.log -p "read_verilog $(RTL)/sram/sram_arbiter.v; \
	  synth_ecp5 -top sram_arbiter -json arbiter.json; stat"
	cd $(BUILD)/timing && for seed in 1 2 3; do \
	  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json ctrl.json \
	    --pre-pack $(CURDIR)/ooc_clocks.py --seed $$seed --log ctrl_seed$$seed.log > /dev/null 2>&1; \
	  grep 'Max frequency' ctrl_seed$$seed.log | tail -2 | sed "s/^/seed $$seed: /" | grep . || exit 1; done
	cd $(BUILD)/timing && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json arbiter.json --pre-pack $(CURDIR)/ooc_clocks.py --seed 1 --log arbiter.log > /dev/null 2>&1; \
	  grep 'Max frequency' arbiter.log | tail -1 | grep .

clean:
	rm -rf $(BUILD)/secded $(BUILD)/subsystem $(BUILD)/corners $(BUILD)/throughput $(BUILD)/turnaround $(BUILD)/first_cycle $(BUILD)/verilator \
	  $(BUILD)/pack $(BUILD)/timing
