# the functional change of eco/, made on the release 1.1 layout. The release RTL,
# testbench and flow stay as they are, so that make final still rebuilds the release 1.1 database.
FUNCTIONAL := $(BUILD)/functional
FUNCTIONAL_SRC := $(FUNCTIONAL)/src
FUNCTIONAL_PATCHES := eco/rtl.patch eco/bench.patch
FUNCTIONAL_RTL = $(sort $(wildcard $(FUNCTIONAL_SRC)/rtl/*.sv))
FUNCTIONAL_SYNTH := $(FUNCTIONAL)/synth/vdc.v
FUNCTIONAL_EDITS := $(FUNCTIONAL)/patch/edits.txt
FUNCTIONAL_DB := $(FUNCTIONAL)/change/vdc.odb
FUNCTIONAL_CHAINS := $(FUNCTIONAL)/change/scan_chains.json
FUNCTIONAL_FINAL := $(FUNCTIONAL)/final
FUNCTIONAL_DEF := $(FUNCTIONAL_FINAL)/vdc.def
FUNCTIONAL_SPEF := $(FUNCTIONAL_FINAL)/vdc.spef
FUNCTIONAL_GDS := $(FUNCTIONAL_FINAL)/vdc.gds
FUNCTIONAL_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* $(PLATFORM_DIR)/lib/NLDM/fake*.lib

# Make's variables are global, so these names differ from the release flow's ECO_*: an ECO_SETUP_MARGIN
# here gave the release ECO stage this stage's margin and another final database

# functional change
export CHANGE_ISOLATE_SLACK = 60
export CHANGE_ISOLATE_REACH = 30
export CHANGE_BUFFER = BUFx2_ASAP7_75t_SL
export CHANGE_FANOUT = 16
export CHANGE_FANOUT_BUFFER = BUFx4f_ASAP7_75t_SL
export CHANGE_SETUP_MARGIN = 15
export CHANGE_ROUTED_MARGIN = 3
export CHANGE_ROUTED_SLEW_MARGIN = 5
export CHANGE_SLEW_MARGIN = 25
export CHANGE_SPLICE_FLOP = SDFHx4_ASAP7_75t_SL

.PHONY: functional-src functional-synth functional-eco

# the patched copy of the RTL and the testbench
functional-src: $(FUNCTIONAL_SRC)/design.json

$(STAMPS)/functional_src: FORCE
	@$(stamp) --files $(FUNCTIONAL_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*)

$(FUNCTIONAL_SRC)/design.json: $(STAMPS)/functional_src
	rm -rf $(FUNCTIONAL_SRC) && mkdir -p $(FUNCTIONAL_SRC)
	cp -r rtl tb design.json $(FUNCTIONAL_SRC)/
	for patch in $(FUNCTIONAL_PATCHES); do patch -p1 -s -d $(FUNCTIONAL_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(FUNCTIONAL_SRC)

# synthesis of the patched RTL with the release script
functional-synth: $(FUNCTIONAL_SYNTH)

$(STAMPS)/functional_synth: $(FUNCTIONAL_SRC)/design.json FORCE
	@$(stamp) --sections design --files $(SYNTH_SCRIPT) $(FUNCTIONAL_RTL) $(SDC_FILE) \
	  --values "N_ENGINES=$(N_ENGINES)" "tool=$(SYNTH_VERSION)"

$(FUNCTIONAL_SYNTH): $(STAMPS)/functional_synth
	@mkdir -p $(@D)
	$(call run,env SYNTH_DIR=$(abspath $(@D)) SYNTH_TOP=$(DESIGN_NAME) SYNTH_RTL="$(FUNCTIONAL_RTL)" \
	  SYNTH_SDC=$(SDC_FILE) $(SYNTH),$(@D)/synth.log)
	@grep -E "^(cells|registers|area) " $(@D)/results.rpt

# the changed registers' fan-in cones, copied down to nets that the release layout still has, and the flags that
# take another domain's reset on the receiving clock, spliced in after the reset synchronizers that fed its loads
FUNCTIONAL_SPLICE := 'u_fch_rst_core_flag.*' 'u_core_rst_fch_flag.*' 'core_rst_mgmt_flag_n*' 'fch_rst_mgmt_flag_n*'

$(STAMPS)/functional_patch: $(SYNTH_NETLIST) $(FUNCTIONAL_SYNTH) $(FINAL_SPEF) FORCE
	@$(backend_stamp) --files scripts/eco_cones.py $(SYNTH_NETLIST) $(FUNCTIONAL_SYNTH) $(BUILD)/final/vdc.v \
	  --values "splice=$(FUNCTIONAL_SPLICE)"

$(FUNCTIONAL_EDITS): $(STAMPS)/functional_patch
	@mkdir -p $(@D)
	$(call run,$(PYTHON) scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(FUNCTIONAL_SYNTH) \
	  --layout $(BUILD)/final/vdc.v --liberty $(FUNCTIONAL_LIBERTY) --splice $(FUNCTIONAL_SPLICE) \
	  --out $@ --report $(@D)/cones.rpt,$(@D)/cones.log)
	@tail -n 1 $(@D)/cones.log

# the change on the release database: new cells on the fill nearest their pins, the untouched cells
# where they are, and only the changed nets routed again
$(STAMPS)/functional_change: $(FUNCTIONAL_EDITS) FORCE
	@$(PYTHON) scripts/stamp.py $@ --config flow/functional.mk --sections "functional change" \
	  --files $(BACKEND_COMMON) flow/backend.mk flow/eco_function.tcl $(FUNCTIONAL_EDITS) \
	  $(BUILD)/final/vdc.odb $(FINAL_SPEF) $(SDC_FILE) $(BUILD)/place/scan_chains.json --values "tool=$(PNR_VERSION)"

$(FUNCTIONAL_DB): $(STAMPS)/functional_change
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) START_DB=$(abspath $(BUILD)/final/vdc.odb) \
	  START_SPEF=$(abspath $(FINAL_SPEF)) ECO_PATCH=$(abspath $(FUNCTIONAL_EDITS)) \
	  SCAN_CHAINS_START=$(abspath $(BUILD)/place/scan_chains.json) $(PNR) flow/eco_function.tcl,$(@D)/change.log)
	@grep "^eco_function:" $(@D)/change.log

$(FUNCTIONAL_CHAINS): $(FUNCTIONAL_DB) ;

# final database, netlist, parasitics and GDS of the functional change
functional-eco: $(FUNCTIONAL_GDS)

$(STAMPS)/functional_final: $(FUNCTIONAL_DB) FORCE
	@$(backend_stamp) --files $(BACKEND_COMMON) flow/final.tcl flow/report_checks.tcl $(FUNCTIONAL_DB) $(SDC_FILE) \
	  --values "tool=$(PNR_VERSION)"

$(FUNCTIONAL_SPEF): $(STAMPS)/functional_final
	@mkdir -p $(@D)
	$(call run,env STAGE_DIR=$(abspath $(@D)) ROUTED_DB=$(abspath $(FUNCTIONAL_DB)) $(PNR) flow/final.tcl,$(@D)/final.log)

$(FUNCTIONAL_DEF): $(FUNCTIONAL_SPEF) ;

$(STAMPS)/functional_gds: $(FUNCTIONAL_DEF) FORCE
	@$(backend_stamp) --files scripts/gds_merge.py $(FUNCTIONAL_DEF) --values "klayout=$(shell $(KLAYOUT_PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)"

$(FUNCTIONAL_GDS): $(STAMPS)/functional_gds
	$(call run,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FUNCTIONAL_DEF) --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' --out $@,$(@D)/gds.log)
	@tail -n 1 $(@D)/gds.log

# the changed layout's netlist against the patched RTL, with the patched synthesis' stages
.PHONY: equiv-functional
equiv-functional: private RTL_FILES = $(FUNCTIONAL_RTL)
equiv-functional: private EQUIV_STAGES = $(FUNCTIONAL)/synth/stages
equiv-functional: $(FUNCTIONAL_SPEF) $(FUNCTIONAL_SYNTH)
	$(call prove,$(FUNCTIONAL_FINAL)/vdc.v,$(CHECK_DIR)/equiv/functional,$(SCAN_REFERENCE),$(SCAN_JOB))

# the flow's and the own checks of the changed layout, as for the release layout
FUNCTIONAL_CHECKS := $(FUNCTIONAL)/checks
FUNCTIONAL_FUNC_REPORTS := $(FUNCTIONAL_CHECKS)/clocks_slow_func.json $(FUNCTIONAL_CHECKS)/clocks_fast_func.json
FUNCTIONAL_ALL_REPORTS := $(FUNCTIONAL_FUNC_REPORTS) $(FUNCTIONAL_CHECKS)/clocks_slow_shift.json \
  $(FUNCTIONAL_CHECKS)/clocks_fast_shift.json
FUNCTIONAL_SLEW_REPORTS := $(FUNCTIONAL_ALL_REPORTS) $(FUNCTIONAL_CHECKS)/clocks_typical_func.json \
  $(FUNCTIONAL_CHECKS)/clocks_typical_shift.json
FUNCTIONAL_GATE_REPORTS := $(foreach corner,slow typical fast,$(foreach mode,func shift,\
  $(FUNCTIONAL_CHECKS)/gates_$(corner)_$(mode).txt))

.PHONY: check-flow-functional backend-checks-functional gate-enables-functional
check-flow-functional: $(FUNCTIONAL_SPEF) $(FUNCTIONAL_CHAINS) $(FUNCTIONAL_ALL_REPORTS)
	$(PYTHON) scripts/check_flow.py --checks $(FUNCTIONAL_FINAL)/flow_checks.rpt \
	  --check-setup $(FUNCTIONAL_FINAL)/check_setup.rpt --logs $(FUNCTIONAL_FINAL)/final.log \
	  --drc $(FUNCTIONAL)/change/drc.rpt --pending signoff/pending --macros 32 --timing $(FUNCTIONAL_ALL_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --chains-only --def $(FUNCTIONAL_DEF) --config flow/config.mk \
	  --chains $(FUNCTIONAL_CHAINS)

$(FUNCTIONAL_CHECKS)/clocks_%.json: $(FUNCTIONAL_DEF) $(FUNCTIONAL_SPEF) scripts/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/vdc_$(word 2,$(subst _, ,$*)).sdc CHECK_DEF=$(FUNCTIONAL_DEF) CHECK_SPEF=$(FUNCTIONAL_SPEF) \
	  CHECK_OUT=$@ $(TIMER) scripts/clock_report.tcl,$(@D)/clocks_$*.log)

$(FUNCTIONAL_CHECKS)/gates_%.txt: $(FUNCTIONAL_DEF) $(FUNCTIONAL_SPEF) scripts/gate_enables.tcl $(SDC_FILE) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run,env CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) \
	  CHECK_SDC=constraints/vdc_$(word 2,$(subst _, ,$*)).sdc CHECK_DEF=$(FUNCTIONAL_DEF) CHECK_SPEF=$(FUNCTIONAL_SPEF) \
	  CHECK_GATES=$(MACRO_GATES) CHECK_OUT=$@ $(TIMER) scripts/gate_enables.tcl,$(@D)/gates_$*.log)

# shift-mode slack of the chain links that the change split, at both corners
FUNCTIONAL_LINK_REPORTS := $(FUNCTIONAL_CHECKS)/scan_links_slow.txt $(FUNCTIONAL_CHECKS)/scan_links_fast.txt

$(FUNCTIONAL_CHECKS)/scan_links_%.txt: $(FUNCTIONAL_DEF) $(FUNCTIONAL_SPEF) scripts/scan_links.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run,env CHECK_CORNER=$* CHECK_SDC=$(SHIFT_SDC) CHECK_DEF=$(FUNCTIONAL_DEF) CHECK_SPEF=$(FUNCTIONAL_SPEF) \
	  CHECK_FLOPS="$$(awk '$$1 == "added" && $$3 ~ /^SDF/ {print $$2}' $(FUNCTIONAL)/change/changes.rpt)" \
	  CHECK_OUT=$@ $(TIMER) scripts/scan_links.tcl,$(@D)/scan_links_$*.log)

.PHONY: scan-links-functional
scan-links-functional: $(FUNCTIONAL_LINK_REPORTS)
	@cat $^
	@! grep -h "worst" $^ | awk '$$4 < 0 || $$7 < 0' | grep .

gate-enables-functional: $(FUNCTIONAL_GATE_REPORTS)
	@for report in $^; do sed -n '1,/^Startpoint/p' $$report | grep -v '^Startpoint'; done

backend-checks-functional: $(FUNCTIONAL_SLEW_REPORTS) $(FUNCTIONAL_DEF)
	$(PYTHON) scripts/check_clocks.py --report $(FUNCTIONAL_FUNC_REPORTS) --core-skew $(CORE_SKEW_MAX) \
	  --insertion $(INSERTION_MAX) --west-spread $(WEST_PORT_SPREAD_MAX) --lane-spread $(LANE_SPREAD_MAX) \
	  --forwarded-spread $(FORWARDED_SPREAD_MAX)
	$(PYTHON) scripts/lane_skew.py --report $(FUNCTIONAL_FUNC_REPORTS) --window $(LANE_WINDOW) \
	  --csv $(FUNCTIONAL_FINAL)/lane_skew.csv --rst $(FUNCTIONAL_FINAL)/lane_skew.rst
	$(PYTHON) scripts/check_slvt.py --def $(FUNCTIONAL_DEF) --max-share $(SLVT_SHARE_MAX)
	$(PYTHON) scripts/check_clock_slew.py --sdc func=constraints/vdc_func.sdc shift=$(SHIFT_SDC) \
	  --corners slow typical fast --report $(FUNCTIONAL_SLEW_REPORTS)

# the lane skew table of the changed layout in doc/handoff, which its hand-off views take
.PHONY: handoff-lanes-functional
handoff-lanes-functional: backend-checks-functional
	@mkdir -p doc/handoff
	{ echo ".. generated by make handoff-lanes-functional (scripts/lane_skew.py) from the final layout of the functional change$(if $(HANDOFF_RUN), of $(HANDOFF_RUN))"; \
	  echo; cat $(FUNCTIONAL_FINAL)/lane_skew.rst; } > doc/handoff/lane_skew.rst
	cp $(FUNCTIONAL_FINAL)/lane_skew.csv doc/handoff/lane_skew.csv

# hand-off views of the functional change, from the changed layout
handoff-functional: functional-eco
	$(MAKE) handoff handoff-compare HANDOFF_FINAL=$(abspath $(FUNCTIONAL_FINAL)) HANDOFF_DIR=$(FUNCTIONAL)/handoff

# scan shift through every chain and the four-state reset check on the changed netlist
.PHONY: scan-sim-functional xcheck-functional
scan-sim-functional xcheck-functional: functional-eco
	$(MAKE) $(patsubst %-functional,%,$@) LAYOUT_NETLIST=$(FUNCTIONAL_FINAL)/vdc.v CHECK_DIR=$(FUNCTIONAL)/checks \
	  SCAN_CHAIN_LIST=$(FUNCTIONAL_CHAINS)

# the changed layout
picture-functional: doc/figures/functional.png

doc/figures/functional.png: $(FUNCTIONAL_DEF) flow/picture.tcl scripts/png_comment.py
	@mkdir -p $(@D)
	$(call run,env PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  $(PICTURE) flow/picture.tcl,$(FUNCTIONAL_FINAL)/picture.log)
	$(PYTHON) scripts/png_comment.py $@ \
	  "Generated by make picture-functional (flow/picture.tcl) from the final DEF of the functional change$(if $(PICTURE_RUN), of $(PICTURE_RUN))"

# the functional change from its sources: the release layout, the change on it, the own checks of the changed
# layout and its whole sign-off; a failed check does not stop the others
SIGNOFF_FUNCTIONAL_OUT ?= build/signoff/functional
OWN_CHECKS_FUNCTIONAL := check-flow-functional backend-checks-functional equiv-functional scan-sim-functional \
  scan-links-functional xcheck-functional

.PHONY: signoff-functional
signoff-functional:
	$(MAKE) final functional-eco THREADS=$(THREADS)
	@failed=""; \
	  for target in $(OWN_CHECKS_FUNCTIONAL); do $(MAKE) $$target THREADS=$(THREADS) || failed="$$failed $$target"; done; \
	  signoff run signoff/vdc_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FUNCTIONAL_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	  if [ -n "$$failed" ]; then echo "signoff-functional: failed:$$failed"; exit 1; fi; echo "signoff-functional: every check passed"
