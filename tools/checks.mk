# gate-level simulations of the layout netlist: scan shift and four-state reset
SIM_TOOL := poppy
SIM_THREADS ?= 3
SIM_TIMEOUT ?= 900
SIM = timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

CHECK_DIR ?= build/checks
LAYOUT_NETLIST ?= $(BUILD)/final/vdc.v
SCAN_CHAIN_LIST ?= $(BUILD)/place/scan_chains.json
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS := sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv sim/macros/fakeregfile_64x64.sv
MACRO_CLOCKS = $(PYTHON) tests/xcheck/macro_clocks.py --engines $(N_ENGINES)

# placed netlist with scan, for checks ahead of routing
$(CHECK_DIR)/netlist/placed.v: $(PLACED_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run,env NETLIST_DB=$(abspath $(PLACED_DB)) NETLIST_OUT=$(abspath $@) \
	  $(PNR) scripts/write_netlist.tcl,$(@D)/placed.log)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell -o $@

# $(call simulate,name,top,sources): passes on exit 0 and the testbench's own PASS line
define simulate
	@start=$$(date +%s); \
	  $(SIM) --top $(2) $(3) > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	  grep -E "^($(1):|[A-Z]+ (PASS|FAIL)|ERROR)" $(CHECK_DIR)/$(1)/sim.log; \
	  echo "$(1) of $(LAYOUT_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -Eq "^[A-Z]+ PASS" $(CHECK_DIR)/$(1)/sim.log || \
	  { tail -n 20 $(CHECK_DIR)/$(1)/sim.log; exit 1; }
endef

.PHONY: scan-sim xcheck scan-sim-bad xcheck-bad xcheck-gate-bad

# scan_en and test_mode high, every chain shifted on its own clock
scan-sim: $(LAYOUT_NETLIST) $(CELL_MODELS) $(SCAN_CHAIN_LIST)
	@rm -rf $(CHECK_DIR)/scan && mkdir -p $(CHECK_DIR)/scan
	$(PYTHON) tests/scan/scan_chains.py --chains $(SCAN_CHAIN_LIST) \
	  --patterns $(CHECK_DIR)/scan/scan_chains.svh --flops $(CHECK_DIR)/scan/scan_flops.svh
	$(call simulate,scan,scan_tb,+incdir+$(CHECK_DIR)/scan tests/scan/scan_tb.sv \
	  $(LAYOUT_NETLIST) $(CELL_MODELS) $(MACRO_MODELS))

# every register starts unknown, and the control outputs and SRAM clock pins must be known once each
# reset is released
xcheck: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@rm -rf $(CHECK_DIR)/xcheck && mkdir -p $(CHECK_DIR)/xcheck
	$(MACRO_CLOCKS) --netlist $(LAYOUT_NETLIST) -o $(CHECK_DIR)/xcheck/macro_clocks.svh
	$(call simulate,xcheck,xcheck_tb,+incdir+$(CHECK_DIR)/xcheck tests/xcheck/xcheck_tb.sv \
	  $(LAYOUT_NETLIST) $(CELL_MODELS) $(MACRO_MODELS))

# scan shift with one chain listed in reverse, which passes only where that chain alone fails
SCAN_BAD_CHAIN := 3
scan-sim-bad: $(LAYOUT_NETLIST) $(CELL_MODELS) $(SCAN_CHAIN_LIST)
	@rm -rf $(CHECK_DIR)/scan-bad && mkdir -p $(CHECK_DIR)/scan-bad
	$(PYTHON) tests/checks/bad_inputs.py reverse-chain --chains $(SCAN_CHAIN_LIST) --index $(SCAN_BAD_CHAIN) \
	  --out $(CHECK_DIR)/scan-bad/scan_chains.json
	$(PYTHON) tests/scan/scan_chains.py --chains $(CHECK_DIR)/scan-bad/scan_chains.json \
	  --patterns $(CHECK_DIR)/scan-bad/scan_chains.svh --flops $(CHECK_DIR)/scan-bad/scan_flops.svh
	@$(SIM) --top scan_tb +incdir+$(CHECK_DIR)/scan-bad tests/scan/scan_tb.sv $(LAYOUT_NETLIST) $(CELL_MODELS) \
	  $(MACRO_MODELS) > $(CHECK_DIR)/scan-bad/sim.log 2>&1; \
	  $(PYTHON) tests/checks/judge_sim.py scan --log $(CHECK_DIR)/scan-bad/sim.log --status $$? --chain $(SCAN_BAD_CHAIN)

# four-state reset check on a copy of the netlist with core_rst_n tied off inside, which passes only
# where a core_clk control output stays unknown
xcheck-bad: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@rm -rf $(CHECK_DIR)/xcheck-bad && mkdir -p $(CHECK_DIR)/xcheck-bad
	$(PYTHON) tests/checks/bad_inputs.py tie-reset --netlist $(LAYOUT_NETLIST) --port core_rst_n \
	  --out $(CHECK_DIR)/xcheck-bad/netlist.v
	$(MACRO_CLOCKS) --netlist $(CHECK_DIR)/xcheck-bad/netlist.v -o $(CHECK_DIR)/xcheck-bad/macro_clocks.svh
	@$(SIM) --top xcheck_tb +incdir+$(CHECK_DIR)/xcheck-bad tests/xcheck/xcheck_tb.sv \
	  $(CHECK_DIR)/xcheck-bad/netlist.v $(CELL_MODELS) $(MACRO_MODELS) > $(CHECK_DIR)/xcheck-bad/sim.log 2>&1; \
	  $(PYTHON) tests/checks/judge_sim.py xcheck --log $(CHECK_DIR)/xcheck-bad/sim.log --status $$? \
	  --outputs mc_req_valid mc_rd_ready

# four-state reset check on a copy of the netlist with the enable of one staging buffer's read clock gate
# left undriven, which passes only where that buffer's rclk is reported unknown
GATE_BAD_PIN := g_lane[5].u_lane.u_staging.u_macro.rclk
xcheck-gate-bad: $(LAYOUT_NETLIST) $(CELL_MODELS)
	@rm -rf $(CHECK_DIR)/xcheck-gate-bad && mkdir -p $(CHECK_DIR)/xcheck-gate-bad
	$(PYTHON) tests/checks/bad_inputs.py cut-gate-enable --netlist $(LAYOUT_NETLIST) --pin '$(GATE_BAD_PIN)' \
	  --out $(CHECK_DIR)/xcheck-gate-bad/netlist.v
	$(MACRO_CLOCKS) --netlist $(CHECK_DIR)/xcheck-gate-bad/netlist.v -o $(CHECK_DIR)/xcheck-gate-bad/macro_clocks.svh
	@$(SIM) --top xcheck_tb +incdir+$(CHECK_DIR)/xcheck-gate-bad tests/xcheck/xcheck_tb.sv \
	  $(CHECK_DIR)/xcheck-gate-bad/netlist.v $(CELL_MODELS) $(MACRO_MODELS) > $(CHECK_DIR)/xcheck-gate-bad/sim.log 2>&1; \
	  $(PYTHON) tests/checks/judge_sim.py xcheck --log $(CHECK_DIR)/xcheck-gate-bad/sim.log --status $$? \
	  --outputs '$(GATE_BAD_PIN)'
