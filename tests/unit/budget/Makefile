# Budget stage unit test

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/budget
IVERILOG := iverilog -g2005 -Wall -Wno-timescale
STAGE    := $(ROOT)/rtl/track/source_budget.v

.PHONY: all lint test planted clean

all: lint test planted

lint:
	@echo "== lint rtl/track/source_budget.v"
	verilator --lint-only -Wall --top-module source_budget $(STAGE)

test:
	@echo "== budget stage against hand-worked decisions"
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/tb_source_budget.vvp tb_source_budget.v $(STAGE)
	cd $(BUILD) && vvp -n tb_source_budget.vvp | tee test.log
	@grep -q '^PASS' $(BUILD)/test.log

# Take the token at half a token instead of a whole one; the test must fail
planted:
	@echo "== budget stage with a planted error, the test must fail"
	@mkdir -p $(BUILD)/planted
	sed 's/wire        take         = |level\[13:8\];/wire        take         = |level[13:7];/' $(STAGE) > $(BUILD)/planted/source_budget.v
	@! cmp -s $(STAGE) $(BUILD)/planted/source_budget.v || (echo "planted: the error was not planted"; exit 1)
	$(IVERILOG) -o $(BUILD)/planted/tb_source_budget.vvp tb_source_budget.v $(BUILD)/planted/source_budget.v
	cd $(BUILD)/planted && vvp -n tb_source_budget.vvp > test.log; grep "^FAIL" test.log | tail -n 3
	@grep -q '^FAIL: tb_source_budget' $(BUILD)/planted/test.log || (echo "planted: the test missed the planted error"; exit 1)
	@echo "planted: the test caught the planted error"

clean:
	rm -rf $(BUILD)
