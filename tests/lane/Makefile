# lane testbench in Verilator; every test runs as its own simulation
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/lane/sim
TESTS := stream slow retire fail core_reset fch_reset all_retired small
SEEDS ?= 1 2

SOURCES := \
	$(ROOT)/tests/lane/lane_tb.sv \
	$(ROOT)/rtl/vdc_lane.sv \
	$(ROOT)/rtl/vdc_sync.sv \
	$(ROOT)/rtl/vdc_rst_sync.sv \
	$(ROOT)/rtl/vdc_icg.sv \
	$(ROOT)/rtl/vdc_rf_64x64.sv \
	$(ROOT)/sim/macros/fakeregfile_64x64.sv \
	$(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv

.PHONY: all build
all: build
	@fails=0; \
	for test in $(TESTS); do \
	  for seed in $(SEEDS); do \
	    $(BUILD)/lane_tb +test=$$test +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $(BUILD)/$$test.$$seed.log 2>&1; \
	    if grep -qx PASS $(BUILD)/$$test.$$seed.log && ! grep -q ERROR $(BUILD)/$$test.$$seed.log; then \
	      echo "pass $$test seed $$seed"; \
	    else echo "FAIL $$test seed $$seed (see $(BUILD)/$$test.$$seed.log)"; fails=$$((fails + 1)); fi; \
	  done; \
	done; \
	test $$fails -eq 0

build: $(BUILD)/lane_tb

$(BUILD)/lane_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module lane_tb --Mdir $(BUILD)/obj -o $(BUILD)/lane_tb $(SOURCES)

# the failure count's saturation and a retirement in the final check, on a bench of their own
STATUS_TESTS   := saturate final_retire
STATUS_SOURCES := $(ROOT)/tests/lane/lane_status_tb.sv $(filter-out %/lane_tb.sv,$(SOURCES))

.PHONY: status
all: status

status: $(BUILD)/lane_status_tb
	@fails=0; \
	for test in $(STATUS_TESTS); do \
	  log=$(BUILD)/status.$$test.log; \
	  $(BUILD)/lane_status_tb +test=$$test +verilator+rand+reset+2 > $$log 2>&1; \
	  if grep -qx PASS $$log && ! grep -q ERROR $$log; then echo "pass status $$test"; \
	  else echo "FAIL status $$test (see $$log)"; fails=$$((fails + 1)); fi; \
	done; \
	test $$fails -eq 0

$(BUILD)/lane_status_tb: $(STATUS_SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module lane_status_tb --Mdir $(BUILD)/status_obj -o $(BUILD)/lane_status_tb $(STATUS_SOURCES)
