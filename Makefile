include tools/tools.mk
include flow/config.mk

BUILD ?= build/flow
STAMPS := $(BUILD)/stamps
SDC_FILE ?= constraints/vdc_func.sdc
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py)

SYNTH_NETLIST := $(BUILD)/synth/vdc.v
FLOORPLAN_DB := $(BUILD)/floorplan/vdc.odb
GLOBAL_DB := $(BUILD)/place/1_global.odb
REPAIR_DB := $(BUILD)/place/2_repair.odb
PLACED_DB := $(BUILD)/place/vdc.odb
PLACED_DEF := $(BUILD)/place/vdc.def

export THREADS FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
export SDC_FILE

# runs a tool with its log beside its results, and shows the log's end if it fails
run = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# each stage's stamp holds the content of its inputs, see scripts/stamp.py
stamp = $(PYTHON) scripts/stamp.py $@ --config flow/config.mk

.PHONY: all synth floorplan place picture check-floorplan clean-flow FORCE
all: place

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	@$(stamp) --sections design --files $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILE) \
	  --values "N_ENGINES=$(N_ENGINES)" "RTL=$(RTL_FILES)" "tool=$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	$(call run,env SYNTH_DIR=$(abspath $(@D)) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_SDC=$(SDC_FILE) $(SYNTH),$(@D)/synth.log)
	@grep -E "^(cells|registers|area) " $(@D)/results.rpt

# floorplan, macros, scan flops, taps, power grid and pins
FLOORPLAN_SCRIPTS := flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl \
  flow/pdn.tcl flow/pins.tcl flow/lanes.tcl

floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	@$(stamp) --sections design floorplan "power grid" "routing layers" \
	  --files $(FLOORPLAN_SCRIPTS) $(SYNTH_NETLIST) $(SDC_FILE) --values "tool=$(PNR_VERSION)"

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  $(PNR) flow/floorplan.tcl,$(@D)/floorplan.log)
	@cat $(@D)/summary.rpt

# placement: global with scan stitching, repair, detailed
place: $(PLACED_DB)

$(STAMPS)/place_global: $(FLOORPLAN_DB) FORCE
	@$(stamp) --sections design "routing layers" scan placement \
	  --files flow/common.tcl flow/place.tcl flow/scan_stitch.tcl $(FLOORPLAN_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

$(GLOBAL_DB): $(STAMPS)/place_global
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) FLOORPLAN_DB=$(abspath $(FLOORPLAN_DB)) \
	  $(PNR) flow/place.tcl,$(@D)/1_global.log)

$(STAMPS)/place_repair: $(GLOBAL_DB) FORCE
	@$(stamp) --sections design "routing layers" \
	  --files flow/common.tcl flow/place_repair.tcl $(GLOBAL_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

$(REPAIR_DB): $(STAMPS)/place_repair
	$(call run,env STAGE_DIR=$(abspath $(@D)) $(PNR) flow/place_repair.tcl,$(@D)/2_repair.log)

$(STAMPS)/place_detail: $(REPAIR_DB) FORCE
	@$(stamp) --sections design "routing layers" \
	  --files flow/common.tcl flow/place_detail.tcl flow/report_place.tcl $(REPAIR_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

$(PLACED_DB): $(STAMPS)/place_detail
	$(call run,env STAGE_DIR=$(abspath $(@D)) $(PNR) flow/place_detail.tcl,$(@D)/3_detail.log)
	@cat $(@D)/summary.rpt

# layout picture, committed with flow/picture.tcl
picture: doc/figures/placed.png

doc/figures/placed.png: $(PLACED_DB) flow/picture.tcl
	@mkdir -p $(@D)
	$(call run,env PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/picture.tcl,$(BUILD)/place/picture.log)

# floorplan and scan targets held against the placed design
check-floorplan: $(PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(BUILD)/floorplan/vdc.def \
	  --config flow/config.mk \
	  --chains $(BUILD)/place/scan_chains.json

# clock tree, routing, final and sign-off follow the placed database

clean-flow:
	rm -rf $(BUILD)

FORCE:
