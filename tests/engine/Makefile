# engine testbench in Verilator, run from the repository root so that it finds tests/cases
ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/engine/sim
JOBS  ?= 3

SOURCES := \
	$(ROOT)/tests/engine/engine_tb.sv \
	$(ROOT)/rtl/vdc_engine.sv \
	$(ROOT)/rtl/vdc_engine_lookup.sv \
	$(ROOT)/rtl/vdc_engine_verify.sv \
	$(ROOT)/rtl/vdc_engine_accept.sv \
	$(ROOT)/rtl/vdc_engine_pack.sv \
	$(ROOT)/rtl/vdc_engine_chunk.sv \
	$(ROOT)/rtl/vdc_crc32.sv \
	$(ROOT)/rtl/vdc_ram_256x64.sv \
	$(ROOT)/rtl/vdc_rf_128x64.sv \
	$(ROOT)/sim/macros/fakeram_256x64.sv \
	$(ROOT)/sim/macros/fakeregfile_128x64.sv

# one run a line: name, then plusargs
RUNS := \
	workload:+case=workload,+latency=6 \
	rate:+case=rate,+latency=4 \
	incompressible:+case=incompressible \
	repeats:+case=repeats \
	marked_raw:+case=mixed,+raw=3 \
	gaps:+case=deadline,+gaps=30,+delay=6 \
	backpressure:+case=workload,+stall=20 \
	lost:+case=mixed,+lost=20 \
	lost_at_grant:+case=repeats,+stall=30,+lost=30,+gaps=40,+delay=9,+seed=8 \
	near_limit_stress:+case=rate,+gaps=10,+stall=10,+lost=10,+raw=4,+delay=6 \
	random_stress:+case=incompressible,+raw=2,+lost=30,+stall=10

.PHONY: all build
all: build
	@fails=0; \
	for run in $(RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr , ' '); \
	  (cd $(ROOT) && $(BUILD)/engine_tb $$args +verilator+rand+reset+2 > $(BUILD)/$$name.log 2>&1); \
	  if [ "$$(grep -v '^- ' $(BUILD)/$$name.log | tail -n 1)" = 'BENCH PASS' ] \
	     && ! grep -q 'BENCH FAIL' $(BUILD)/$$name.log; then \
	    echo "pass $$name: $$(grep -m1 'longest occupancy' $(BUILD)/$$name.log)"; \
	  else echo "FAIL $$name (see $(BUILD)/$$name.log)"; fails=$$((fails + 1)); fi; \
	done; \
	test $$fails -eq 0

build: $(BUILD)/engine_tb

$(BUILD)/engine_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module engine_tb --Mdir $(BUILD)/obj -o $(BUILD)/engine_tb $(SOURCES)
