# register file testbench in Verilator, built for six and for three engines
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/lane/regs
SEEDS ?= 1 2 3

SOURCES := \
	$(ROOT)/tests/regs/regs_tb.sv \
	$(ROOT)/rtl/vdc_regs.sv \
	$(ROOT)/rtl/vdc_pwr_filter.sv \
	$(ROOT)/rtl/vdc_sync.sv \
	$(ROOT)/rtl/vdc_rst_sync.sv

.PHONY: all build
all: build
	@fails=0; \
	for engines in 6 3; do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/regs.$$engines.$$seed.log; \
	    $(BUILD)/regs_tb_$$engines +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	    if grep -qx PASS $$log && ! grep -q ERROR $$log; then echo "pass engines $$engines seed $$seed"; \
	    else echo "FAIL engines $$engines seed $$seed (see $$log)"; fails=$$((fails + 1)); fi; \
	  done; \
	done; \
	test $$fails -eq 0

build: $(BUILD)/regs_tb_6 $(BUILD)/regs_tb_3

$(BUILD)/regs_tb_%: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -GN_ENGINES=$* \
	  --top-module regs_tb --Mdir $(BUILD)/obj_$* -o $@ $(SOURCES)
