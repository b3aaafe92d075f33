# Top-level testbench build

TB_DUT ?= rtl
TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Reset hooks: the nets in screen_top that drive the reset requests of reset_ctrl
ifeq ($(TB_DUT),rtl)
TB_CORE_RESET ?= dut.core_reset_request
TB_SRAM_RESET ?= dut.sram_reset_request
TB_TX_RESET ?= dut.tx_reset_request
endif
VERILATOR ?= verilator
YOSYS_DATDIR ?= $(shell yosys-config --datdir 2>/dev/null)

TB_VARIANT := $(TB_DUT)$(if $(TB_COVERAGE),-coverage)$(if $(TB_TRACE),-trace)$(if $(filter-out rtl,$(TB_DUT)),$(if $(TB_CORE_RESET)$(TB_SRAM_RESET)$(TB_TX_RESET),-hooks))
TB_BUILD ?= $(TB_ROOT)/build/tb/$(TB_VARIANT)
TB_HARNESS := $(TB_BUILD)/obj/harness

# SRAM model: the real one once it exists
TB_SRAM_MODEL := $(firstword $(wildcard $(TB_ROOT)/tb/models/zbt_sram.v) $(TB_ROOT)/tb/standin/zbt_sram.v)

# Design files per variant; problems are reported when the harness is built
TB_PROBLEM :=
ifeq ($(TB_DUT),rtl)
TB_DESIGN := $(sort $(shell find $(TB_ROOT)/rtl -name '*.v' 2>/dev/null)) $(wildcard $(TB_ROOT)/tb/sim/ecp5_prims.v)
TB_INCLUDES := $(addprefix -I,$(sort $(dir $(shell find $(TB_ROOT)/rtl -name '*.vh' 2>/dev/null))))
TB_PROBLEM := $(if $(filter %/screen_top.v,$(TB_DESIGN)),,no rtl/**/screen_top.v yet; use TB_DUT=standin)
else ifeq ($(TB_DUT),standin)
TB_DESIGN := $(TB_ROOT)/tb/standin/screen_top.v
else ifeq ($(TB_DUT),gate)
# cells_sim.v itself only adds a DP16KD black box and includes the cell files
# twice, so the cell files are read directly, TRELLIS_IO replaced at build time
TB_YOSYS_CELLS := $(addprefix $(YOSYS_DATDIR)/ecp5/,common_sim.vh ccu2c_sim.vh)
TB_YOSYS_COMMON := $(TB_BUILD)/yosys_common_sim.v
TB_PRIMS_EXTRA := $(TB_BUILD)/ecp5_prims_extra.v
TB_DESIGN := $(abspath $(TB_NETLIST)) $(TB_YOSYS_COMMON) $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh \
             $(TB_ROOT)/tb/gate/gate_cells_sim.v $(TB_PRIMS_EXTRA)
TB_INCLUDES := -I$(YOSYS_DATDIR)/ecp5
TB_PROBLEM := $(if $(TB_NETLIST),,TB_DUT=gate needs TB_NETLIST=path/to/netlist.v)
TB_PROBLEM += $(if $(YOSYS_DATDIR),,yosys-config not found for the ECP5 cell models)

# Keep the netlist's path in a stamp, so that naming another netlist rebuilds
# the harness even when that netlist is older than the last build
ifneq ($(TB_NETLIST),)
TB_NETLIST_STAMP := $(TB_BUILD)/netlist.path
ifneq ($(shell cat $(TB_NETLIST_STAMP) 2>/dev/null),$(abspath $(TB_NETLIST)))
$(shell mkdir -p $(TB_BUILD) && echo $(abspath $(TB_NETLIST)) > $(TB_NETLIST_STAMP))
endif
endif
else
TB_PROBLEM := TB_DUT must be rtl, standin or gate
endif

TB_SOURCES := $(TB_ROOT)/tb/tb_top.v $(TB_ROOT)/tb/probes.v $(if $(filter rtl,$(TB_DUT)),$(TB_ROOT)/tb/link_monitor.v) \
              $(TB_DESIGN) $(TB_SRAM_MODEL)
TB_CPP := $(TB_ROOT)/tb/harness/harness.cpp
TB_HEADERS := $(wildcard $(TB_ROOT)/tb/harness/*.h)

# Warnings waived for the simulation build only (lint runs separately with -Wall)
TB_WAIVE := -Wno-MULTIDRIVEN
ifeq ($(TB_DUT),gate)
# The Yosys cell library leaves pins open, widens INIT parameters and fills LUT RAM with <=
TB_WAIVE += -Wno-PINMISSING -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-CASEINCOMPLETE \
            -Wno-INITIALDLY
endif

# The tracker lag check, the reset view and the link monitor name nets inside
# the RTL, so they are built for rtl only
TB_DEFINES := $(if $(filter rtl,$(TB_DUT)),+define+TB_PROBES +define+TB_RESET_VIEW +define+TB_RTL) \
              $(if $(TB_CORE_RESET),+define+TB_CORE_RESET=$(TB_CORE_RESET)) \
              $(if $(TB_SRAM_RESET),+define+TB_SRAM_RESET=$(TB_SRAM_RESET)) \
              $(if $(TB_TX_RESET),+define+TB_TX_RESET=$(TB_TX_RESET))
TB_OPTIONS := $(if $(TB_COVERAGE),--coverage-line) $(if $(TB_TRACE),--trace-fst)

# C++ optimization by variant
# The levels go only into OPT_*, because -O in -CFLAGS follows them on the
# compiler's command line and overrides OPT_SLOW. The gate model builds at -O1
# in about a quarter of the -O2 time and runs about 15% slower.
ifeq ($(TB_DUT),gate)
TB_OPT := OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1
else
TB_OPT := OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2
endif

.PHONY: tb-harness tb-path tb-selfcheck tb-cases tb-coverage tb-gate tb-xcheck
tb-harness: $(TB_HARNESS)
tb-path: $(TB_HARNESS)
	@echo $(TB_HARNESS)

$(TB_HARNESS): $(TB_SOURCES) $(TB_CPP) $(TB_HEADERS) $(TB_ROOT)/tb/tb.mk $(TB_NETLIST_STAMP)
	@if [ -n "$(strip $(TB_PROBLEM))" ]; then echo "tb.mk: $(strip $(TB_PROBLEM))" >&2; exit 1; fi
	@echo "tb.mk: verilating $(TB_VARIANT) into $(TB_BUILD)" >&2
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) --cc --exe --build -j 3 --timing --top-module tb_top \
	  -Mdir $(TB_BUILD)/obj -o harness $(TB_OPTIONS) $(TB_WAIVE) $(TB_DEFINES) $(TB_INCLUDES) \
	  -CFLAGS "-std=c++17 -I$(TB_ROOT)/tb/harness" -MAKEFLAGS "$(TB_OPT)" \
	  $(TB_SOURCES) $(TB_CPP) > $(TB_BUILD)/verilator.log 2>&1 || (tail -40 $(TB_BUILD)/verilator.log; exit 1)
	@grep -h "^%Warning" $(TB_BUILD)/verilator.log | head -20 >&2 || true

$(TB_BUILD)/yosys_common_sim.v: $(TB_ROOT)/tb/gate/split_modules.py
	@mkdir -p $(TB_BUILD)
	python3 $(TB_ROOT)/tb/gate/split_modules.py --exclude-module TRELLIS_IO \
	  $(YOSYS_DATDIR)/ecp5/common_sim.vh -o $@

# Primitive models that the Yosys cell library does not already provide
$(TB_BUILD)/ecp5_prims_extra.v: $(wildcard $(TB_ROOT)/tb/sim/ecp5_prims.v) $(TB_ROOT)/tb/gate/split_modules.py
	@mkdir -p $(TB_BUILD)
	python3 $(TB_ROOT)/tb/gate/split_modules.py \
	  $(foreach file,$(TB_YOSYS_CELLS) $(addprefix $(YOSYS_DATDIR)/ecp5/,cells_ff.vh cells_io.vh) \
	    $(TB_ROOT)/tb/gate/gate_cells_sim.v,--exclude-defined-in $(file)) \
	  $(wildcard $(TB_ROOT)/tb/sim/ecp5_prims.v) -o $@

# Harness self-check on the stand-in and the gate cell model check
tb-selfcheck:
	$(TB_ROOT)/tests/unit/tb/run_selfcheck.sh
	$(TB_ROOT)/tests/unit/tb/gate_cells/run_cell_check.sh

# Every committed case against the model
tb-cases:
	$(TB_ROOT)/tb/run_cases.sh $(TB_ROOT)/tests/cases/*.json

tb-coverage:
	$(TB_ROOT)/tb/coverage.sh $(TB_ROOT)/tests/cases/*.json

# Gate-level smoke run on the synthesized design
TB_GATE_CASE ?= $(TB_ROOT)/tests/cases/forged_shim.json
tb-gate:
	$(TB_ROOT)/tb/gate/synth_netlist.sh rtl $(TB_ROOT)/build/tb/gate/netlist.v
	$(TB_ROOT)/tb/run_case.sh $(TB_GATE_CASE) --dut gate --netlist $(TB_ROOT)/build/tb/gate/netlist.v

tb-xcheck:
	$(TB_ROOT)/tb/icarus/run_xcheck.sh rtl
