SELFTEST_DIR ?= build/selftest
SELFTEST_INPUTS := tests/checks/inputs

.PHONY: check-selftest check-selftest-inputs check-selftest-logs

# each layout check on good inputs and on faulty ones, which must fail with the check's own message
# the placed layout is read as it stands and never rebuilt here, and its faulty copies go to SELFTEST_DIR
check-selftest:
	$(PYTHON) tests/checks/selftest.py --out $(SELFTEST_DIR) \
	  --placed-def $(PLACED_DEF) --floorplan-def $(BUILD)/floorplan/vdc.def \
	  --chains $(BUILD)/place/scan_chains.json --config flow/config.mk \
	  --core-skew $(CORE_SKEW_MAX) --insertion $(INSERTION_MAX) --west-spread $(WEST_PORT_SPREAD_MAX) \
	  --lane-spread $(LANE_SPREAD_MAX) --forwarded-spread $(FORWARDED_SPREAD_MAX) \
	  --window $(LANE_WINDOW) --max-share $(SLVT_SHARE_MAX)

# committed inputs, cut from the tree stage's clock reports, the final layout's clock reports and the placed DEF
check-selftest-inputs:
	$(PYTHON) tests/checks/bad_inputs.py reports --slow $(BUILD)/cts/clocks_slow_func.json \
	  --fast $(BUILD)/cts/clocks_fast_func.json --out $(SELFTEST_INPUTS)
	$(PYTHON) tests/checks/bad_inputs.py slew --report $(SLEW_REPORTS) --out $(SELFTEST_INPUTS)
	$(PYTHON) tests/checks/bad_inputs.py def --def $(PLACED_DEF) --out $(SELFTEST_INPUTS)

# committed testbench lines of the scan and reset runs, good and faulty, on one layout netlist
check-selftest-logs:
	$(PYTHON) tests/checks/bad_inputs.py excerpt --log $(CHECK_DIR)/scan/sim.log \
	  --source "the scan shift of the placed netlist" --out $(SELFTEST_INPUTS)/scan_pass.log
	$(PYTHON) tests/checks/bad_inputs.py excerpt --log $(CHECK_DIR)/scan-bad/sim.log \
	  --source "the scan shift of the placed netlist with chain 3 listed in reverse" \
	  --out $(SELFTEST_INPUTS)/scan_reversed.log
	$(PYTHON) tests/checks/bad_inputs.py excerpt --log $(CHECK_DIR)/xcheck/sim.log \
	  --source "the four-state reset check of the placed netlist" --out $(SELFTEST_INPUTS)/xcheck_pass.log
	$(PYTHON) tests/checks/bad_inputs.py excerpt --log $(CHECK_DIR)/xcheck-bad/sim.log \
	  --source "the four-state reset check of the placed netlist with core_rst_n tied off" \
	  --out $(SELFTEST_INPUTS)/xcheck_tied.log
	$(PYTHON) tests/checks/bad_inputs.py excerpt --log $(CHECK_DIR)/xcheck-gate-bad/sim.log \
	  --source "the four-state reset check of the placed netlist with the enable of $(GATE_BAD_PIN)'s clock gate cut" \
	  --out $(SELFTEST_INPUTS)/xcheck_gate.log
