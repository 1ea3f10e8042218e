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
	$(ROOT)/rtl/vdc_icg.sv \
	$(ROOT)/rtl/vdc_ram_256x64.sv \
	$(ROOT)/rtl/vdc_rf_128x64.sv \
	$(ROOT)/sim/macros/fakeram_256x64.sv \
	$(ROOT)/sim/macros/fakeregfile_128x64.sv \
	$(ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv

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

# long grant stalls with marked raw blocks and lost chunks, which leave the word fifo full while
# a stream flushes, closes, and starts and ends a raw copy
RUNS += \
	full_fifo_raw:+case=workload,+raw=3,+stall=200,+lost=20,+seed=2 \
	full_fifo_flush:+case=mixed,+raw=3,+stall=200,+lost=20,+seed=1

# blocks reserved while the engine is soon free, with the beats held to its load gate; the stalls fill the
# fifo, so that the gate opens only at the last history read
RUNS += \
	ahead:+case=rate,+ahead \
	ahead_workload:+case=workload,+ahead,+latency=6 \
	ahead_backpressure:+case=workload,+ahead,+stall=20 \
	ahead_stress:+case=rate,+ahead,+gaps=10,+stall=10,+lost=10,+raw=4,+delay=6

# runs every entry of RUNS on the testbench $(1), with logs beside it
define run_all
	@fails=0; \
	for run in $(RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr , ' '); \
	  (cd $(ROOT) && $(1) $$args +verilator+rand+reset+2 > $(dir $(1))$$name.log 2>&1); \
	  if [ "$$(grep -v '^- ' $(dir $(1))$$name.log | tail -n 1)" = 'BENCH PASS' ] \
	     && ! grep -q 'BENCH FAIL' $(dir $(1))$$name.log; then \
	    echo "pass $$name: $$(grep -m1 'longest occupancy' $(dir $(1))$$name.log)"; \
	  else echo "FAIL $$name (see $(dir $(1))$$name.log)"; fails=$$((fails + 1)); fi; \
	done; \
	test $$fails -eq 0
endef

.PHONY: all build yosys
all: build
	$(call run_all,$(BUILD)/engine_tb)

build: $(BUILD)/engine_tb

$(BUILD)/engine_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module engine_tb --Mdir $(BUILD)/obj -o $(BUILD)/engine_tb $(SOURCES)

# the same runs on the engine as yosys reads it, the form that the mutant check simulates
MACROS     := $(ROOT)/sim/macros/fakeram_256x64.sv $(ROOT)/sim/macros/fakeregfile_128x64.sv
ENGINE_RTL := $(filter $(ROOT)/rtl/%,$(SOURCES))
READ_BUILD := $(BUILD)/yosys

define READ_SCRIPT
read_verilog -sv -lib $(MACROS)
read_slang --top vdc_engine -G ID=5 --single-unit --compat vcs --ignore-timing --ignore-assertions \
  --unroll-limit 100000 $(ENGINE_RTL)
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_clean
pmuxtree
bwmuxmap
write_verilog -noattr $(READ_BUILD)/vdc_engine.v
endef
export READ_SCRIPT

yosys: $(READ_BUILD)/engine_tb
	$(call run_all,$(READ_BUILD)/engine_tb)

# the netlist has no parameters left, so the copy of the testbench sets none
$(READ_BUILD)/engine_tb: $(SOURCES)
	mkdir -p $(READ_BUILD)
	echo "$$READ_SCRIPT" > $(READ_BUILD)/read.ys
	yosys -q -l $(READ_BUILD)/yosys.log -s $(READ_BUILD)/read.ys
	sed 's/vdc_engine #(.ID(ID)) dut/vdc_engine dut/' $(ROOT)/tests/engine/engine_tb.sv > $(READ_BUILD)/engine_tb.sv
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module engine_tb --Mdir $(READ_BUILD)/obj -o $(READ_BUILD)/engine_tb \
	  $(READ_BUILD)/engine_tb.sv $(READ_BUILD)/vdc_engine.v $(MACROS)
