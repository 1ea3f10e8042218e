# clock tree
export CTS_WIRE_LAYER = M5
export CTS_TREE_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 32
export CTS_CLUSTER_DIAMETER = 30
export CTS_BALANCE_ROUNDS = 8
export CTS_BALANCE_TOLERANCE = 15
export CTS_TRIM_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_L
export CTS_TRIM_ROUNDS = 16
export CTS_TRIM_TOLERANCE = 4
export CTS_MACRO_EARLY_MIN = 30
export CTS_MACRO_EARLY_MAX = 40
export CTS_MACRO_NEIGHBOURS = 64
export CTS_MACRO_GATE = ICGx3_ASAP7_75t_R
export CTS_MACRO_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
  BUFx8_ASAP7_75t_SL
export CTS_MACRO_ROUNDS = 24
export CTS_MACRO_CLIMBS = 4
export CTS_BRANCH_REACH = 45
# 15 ps under the constraints' 50 ps clock-path limit, for the detours of routing
export CTS_BESIDE_SLEW = 35
export CTS_SETUP_MARGIN = 0
export CTS_HOLD_MARGIN = 5
export CTS_SCAN_IN_HOLD_MARGIN = 40
export CTS_SCAN_IN_HOLD_CELL = HB1xp67_ASAP7_75t_L

# routing
export ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export ROUTE_CONGESTION_ITERATIONS = 50
export ROUTE_ANTENNA_MARGIN = 10
export ROUTE_DETAIL_ITERATIONS = 64
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# engineering change
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 2
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_L
export ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L
export ECO_HOLD_SETUP_RESERVE = 60
export ECO_ROUTE_ROUNDS = 3

# targets that sign-off does not measure, in ps and percent
CORE_SKEW_MAX = 60
INSERTION_MAX = 380
WEST_PORT_SPREAD_MAX = 34
LANE_SPREAD_MAX = 50
FORWARDED_SPREAD_MAX = 150
LANE_WINDOW = 40
SLVT_SHARE_MAX = 25

SHIFT_SDC := constraints/vdc_shift.sdc
CTS_DB := $(BUILD)/cts/vdc.odb
ROUTED_DB := $(BUILD)/route/vdc.odb
ECO_DB := $(BUILD)/eco/vdc.odb
FINAL_DEF := $(BUILD)/final/vdc.def
FINAL_GDS := $(BUILD)/final/vdc.gds
FINAL_SPEF := $(BUILD)/final/vdc.spef
CHECKS := $(BUILD)/checks
FUNC_REPORTS := $(CHECKS)/clocks_slow_func.json $(CHECKS)/clocks_fast_func.json
ALL_REPORTS := $(FUNC_REPORTS) $(CHECKS)/clocks_slow_shift.json $(CHECKS)/clocks_fast_shift.json
SLEW_REPORTS := $(ALL_REPORTS) $(CHECKS)/clocks_typical_func.json $(CHECKS)/clocks_typical_shift.json

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TIMER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS)

backend_stamp = $(PYTHON) scripts/stamp.py $@ --config flow/backend.mk
BACKEND_COMMON := flow/corners.tcl flow/report_stage.tcl

.PHONY: cts route eco final check-flow bump-sources handoff-lanes backend-checks check-clocks check-clocks-cts check-lanes check-slvt \
  check-clock-slew gate-enables

# clock trees, then timing and hold repair at both corners
cts: $(CTS_DB)

$(STAMPS)/cts: $(PLACED_DB) FORCE
	@$(backend_stamp) --sections "clock tree" --files $(BACKEND_COMMON) flow/cts.tcl flow/cts_shift.tcl \
	  $(PLACED_DB) $(SDC_FILE) $(SHIFT_SDC) \
	  --values "tool=$(PNR_VERSION)"

$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) PLACED_DB=$(abspath $(PLACED_DB)) $(PNR) flow/cts.tcl,$(@D)/cts.log)
	$(call run,env STAGE_DIR=$(abspath $(@D)) SDC_FILE=$(SHIFT_SDC) $(PNR) flow/cts_shift.tcl,$(@D)/cts_shift.log)
	@grep "^cts: shift" $(@D)/cts_shift.log
	@cat $(@D)/summary.rpt

# global and detailed routing, fill
route: $(ROUTED_DB)

$(STAMPS)/route: $(CTS_DB) FORCE
	@$(backend_stamp) --sections routing --files $(BACKEND_COMMON) flow/route.tcl $(CTS_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

$(ROUTED_DB): $(STAMPS)/route
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) CTS_DB=$(abspath $(CTS_DB)) $(PNR) flow/route.tcl,$(@D)/route.log)
	@grep "^route:" $(@D)/route.log

# repair of the last violations on the routed database
eco: $(ECO_DB)

$(STAMPS)/eco: $(ROUTED_DB) FORCE
	@$(backend_stamp) --sections "engineering change" routing \
	  --files $(BACKEND_COMMON) flow/eco.tcl $(ROUTED_DB) $(SDC_FILE) --values "tool=$(PNR_VERSION)"

$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) ROUTED_DB=$(abspath $(ROUTED_DB)) \
	  ROUTED_SPEF=$(abspath $(BUILD)/route/vdc.spef) $(PNR) flow/eco.tcl,$(@D)/eco.log)
	@grep "^eco:" $(@D)/eco.log

# final database, netlist, parasitics and GDS
final: $(FINAL_GDS)

$(STAMPS)/final: $(ECO_DB) FORCE
	@$(backend_stamp) --files $(BACKEND_COMMON) flow/final.tcl flow/report_checks.tcl $(ECO_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

# the parasitics come last, so that a stage that stops short of them runs again
$(FINAL_SPEF): $(STAMPS)/final
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) ROUTED_DB=$(abspath $(ECO_DB)) $(PNR) flow/final.tcl,$(@D)/final.log)

$(FINAL_DEF): $(FINAL_SPEF) ;

# constraints, macros, supplies, wires, router markers and slack of the final database
check-flow: $(FINAL_SPEF) $(ALL_REPORTS)
	$(PYTHON) scripts/check_flow.py --checks $(BUILD)/final/flow_checks.rpt \
	  --check-setup $(BUILD)/final/check_setup.rpt --logs $(BUILD)/final/final.log \
	  --drc $(BUILD)/eco/drc.rpt --pending signoff/pending --macros 32 --timing $(ALL_REPORTS)

$(STAMPS)/gds: $(FINAL_DEF) FORCE
	@$(backend_stamp) --files scripts/gds_merge.py $(FINAL_DEF) --values "klayout=$(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)"

$(FINAL_GDS): $(STAMPS)/gds
	$(call run,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL_DEF) --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' --out $@,$(@D)/gds.log)
	@tail -n 1 $(@D)/gds.log

# clock figures of the final layout, one corner and mode a session
$(CHECKS)/clocks_%.json: $(FINAL_DEF) $(FINAL_SPEF) scripts/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/vdc_$(word 2,$(subst _, ,$*)).sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	  CHECK_OUT=$@ $(TIMER) scripts/clock_report.tcl,$(@D)/clocks_$*.log)

# the same figures of the tree stage, on wires estimated from the placement
$(BUILD)/cts/clocks_%.json: $(CTS_DB) scripts/clock_report.tcl
	$(call run,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/vdc_$(word 2,$(subst _, ,$*)).sdc CHECK_DEF=$(BUILD)/cts/vdc.def CHECK_SPEF= \
	  CHECK_OUT=$@ $(TIMER) scripts/clock_report.tcl,$(BUILD)/cts/clocks_$*.log)


# setup and hold at the enables of the macro clock gates, one corner and mode a session, for the
# run records; sign-off's timing judges them with every other endpoint
MACRO_GATES = 48
GATE_REPORTS := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(CHECKS)/gates_$(corner)_$(mode).txt))

$(CHECKS)/gates_%.txt: $(FINAL_DEF) $(FINAL_SPEF) scripts/gate_enables.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/vdc_$(word 2,$(subst _, ,$*)).sdc CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	  CHECK_GATES=$(MACRO_GATES) CHECK_OUT=$@ $(TIMER) scripts/gate_enables.tcl,$(@D)/gates_$*.log)

gate-enables: $(GATE_REPORTS)
	@for report in $^; do sed -n '1,/^Startpoint/p' $$report | grep -v '^Startpoint'; done

check-clocks: $(FUNC_REPORTS)
	$(PYTHON) scripts/check_clocks.py --report $^ --core-skew $(CORE_SKEW_MAX) --insertion $(INSERTION_MAX) \
	  --west-spread $(WEST_PORT_SPREAD_MAX) --lane-spread $(LANE_SPREAD_MAX) \
	  --forwarded-spread $(FORWARDED_SPREAD_MAX)

check-clocks-cts: $(BUILD)/cts/clocks_slow_func.json $(BUILD)/cts/clocks_fast_func.json
	$(PYTHON) scripts/check_clocks.py --report $^ --core-skew $(CORE_SKEW_MAX) --insertion $(INSERTION_MAX) \
	  --west-spread $(WEST_PORT_SPREAD_MAX) --lane-spread $(LANE_SPREAD_MAX) \
	  --forwarded-spread $(FORWARDED_SPREAD_MAX)

check-lanes: $(FUNC_REPORTS)
	$(PYTHON) scripts/lane_skew.py --report $^ --window $(LANE_WINDOW) \
	  --csv $(BUILD)/final/lane_skew.csv --rst $(BUILD)/final/lane_skew.rst

# sign-off's power sources: the bump array of the integration notes on the final layout's M9 straps
BUMP_PITCH = 40
BUMP_PAD = 16

bump-sources: $(FINAL_DEF)
	$(PYTHON) scripts/bump_sources.py --def $(FINAL_DEF) --config signoff/vdc.toml --pitch $(BUMP_PITCH) \
	  --pad $(BUMP_PAD)

# the lane skew table of the hand-off, committed with the run that made it
handoff-lanes: check-lanes
	@mkdir -p doc/handoff
	{ echo ".. generated by make handoff-lanes (scripts/lane_skew.py) from the final layout$(if $(HANDOFF_RUN), of $(HANDOFF_RUN))"; \
	  echo; cat $(BUILD)/final/lane_skew.rst; } > doc/handoff/lane_skew.rst
	cp $(BUILD)/final/lane_skew.csv doc/handoff/lane_skew.csv

check-slvt: $(FINAL_DEF)
	$(PYTHON) scripts/check_slvt.py --def $< --max-share $(SLVT_SHARE_MAX)

# clock-path slew of every clock network pin against each mode's SDC, at all three corners
check-clock-slew: $(SLEW_REPORTS)
	$(PYTHON) scripts/check_clock_slew.py --sdc func=constraints/vdc_func.sdc shift=$(SHIFT_SDC) \
	  --corners slow typical fast --report $^

backend-checks: check-clocks check-lanes check-slvt check-clock-slew
