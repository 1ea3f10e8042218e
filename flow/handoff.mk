# hand-off folder, corners and modes

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(SDC_FILE)
HANDOFF_SDC_shift := $(SHIFT_SDC)

HANDOFF_FINAL := $(abspath $(BUILD))/final
HANDOFF_DB := $(HANDOFF_FINAL)/$(DESIGN_NAME).odb
HANDOFF_NETLIST := $(HANDOFF_FINAL)/$(DESIGN_NAME).v
HANDOFF_SPEF := $(HANDOFF_FINAL)/$(DESIGN_NAME).spef
HANDOFF_STAMP := $(HANDOFF_WORK)/final.stamp

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/check_$(mode)_$(corner).ok))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
  $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_physical.v $(HANDOFF_DIR)/$(DESIGN_NAME).spef \
  $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/lane_skew.rst $(HANDOFF_DIR)/lane_skew.csv \
  $(HANDOFF_DIR)/abstract_compare.rst $(HANDOFF_DIR)/abstract_compare.csv

handoff_env = FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DB=$(HANDOFF_DB) \
  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-sdc-check handoff-compare

# the final stage's files enter only through this stamp, never as prerequisites, because the
# flow's own rules would otherwise rebuild the layout; a missing file stops the stamp
$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --files $(addprefix $(HANDOFF_FINAL)/,$(DESIGN_NAME).odb $(DESIGN_NAME).def \
	  $(DESIGN_NAME).v $(DESIGN_NAME).spef $(DESIGN_NAME).gds lane_skew.csv)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC_CHECKS)
	$(PYTHON) scripts/handoff_views.py --top $(DESIGN_NAME) --out-dir $(HANDOFF_DIR) --layout $(HANDOFF_FINAL) \
	  --database $(HANDOFF_DB) --def $(HANDOFF_FINAL)/$(DESIGN_NAME).def --netlist $(HANDOFF_NETLIST) \
	  --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --liberty $(HANDOFF_LIBS) --logical $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --physical $(HANDOFF_DIR)/$(DESIGN_NAME)_physical.v --spef $(HANDOFF_DIR)/$(DESIGN_NAME).spef \
	  --clocks core_clk fch_clk mgmt_clk --obstruction-layers M1 M2 M3 M4 M5 M6 M7 M8 M9 --views $(HANDOFF_VIEWS)

# copies of the final stage's GDS, merged with the kit's cells, and of its parasitics; the kit has
# one set of extraction rules, so one SPEF serves every corner
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_STAMP)
	cp $(HANDOFF_FINAL)/$(DESIGN_NAME).gds $@.part && mv $@.part $@

$(HANDOFF_DIR)/$(DESIGN_NAME).spef: $(HANDOFF_STAMP)
	cp $(HANDOFF_SPEF) $@.part && mv $@.part $@

# LEF abstract and the netlists with and without physical cells
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_STAMP) flow/handoff_physical.tcl flow/handoff_corner.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=SS $(PNR) flow/handoff_physical.tcl,$(HANDOFF_WORK)/physical.log)

$(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_physical.v: $(HANDOFF_DIR)/$(DESIGN_NAME).lef ;

# timing models, one corner a session, from the functional constraints without their driving
# cells, which the model would otherwise count into every arc
$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_SDC_func)
	@mkdir -p $(@D)
	grep -q '^ *set_driving_cell' $<
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_STAMP) $(HANDOFF_WORK)/func_model.sdc \
    flow/handoff_abstract.tcl flow/handoff_corner.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc \
	  HANDOFF_LIB=$(abspath $@).part $(PNR) flow/handoff_abstract.tcl,$(HANDOFF_WORK)/abstract_$*.log)
	mv $@.part $@

# constraints as the timer reads them at each corner, with the mean clock arrival resolved into
# reference pins, written out whole; the session also records the timing that the check repeats
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift) \
    flow/handoff_sdc.tcl flow/handoff_corner.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SDC_IN=$(HANDOFF_SDC_$(call mode_of,$*)) \
	  HANDOFF_SDC_OUT=$(abspath $@).part HANDOFF_PATHS=$(HANDOFF_WORK)/original_$*.paths \
	  HANDOFF_SETUP=$(HANDOFF_WORK)/original_$*.setup $(TIMER) flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)
	mv $@.part $@

# each hand-off SDC read alone in a fresh session
handoff-sdc-check: $(HANDOFF_SDC_CHECKS)

$(HANDOFF_WORK)/check_%.paths: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc flow/handoff_sdc.tcl flow/handoff_corner.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SDC_IN=$(abspath $<) \
	  HANDOFF_SDC_OUT=$(abspath $(HANDOFF_WORK))/check_$*.sdc HANDOFF_PATHS=$@.part \
	  HANDOFF_SETUP=$(HANDOFF_WORK)/check_$*.setup $(TIMER) flow/handoff_sdc.tcl,$(HANDOFF_WORK)/check_$*.log)
	mv $@.part $@

$(HANDOFF_WORK)/check_%.ok: $(HANDOFF_WORK)/check_%.paths scripts/handoff_check_sdc.py
	$(PYTHON) scripts/handoff_check_sdc.py --sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.sdc --log $(HANDOFF_WORK)/check_$*.log \
	  --rewritten $(HANDOFF_WORK)/check_$*.sdc --paths $(HANDOFF_WORK)/original_$*.paths $(HANDOFF_WORK)/check_$*.paths \
	  --setup $(HANDOFF_WORK)/original_$*.setup $(HANDOFF_WORK)/check_$*.setup
	touch $@

# the lane skew table of make handoff-lanes, which must come from this layout
$(HANDOFF_DIR)/lane_skew.csv: doc/handoff/lane_skew.csv $(HANDOFF_STAMP)
	cmp $< $(HANDOFF_FINAL)/lane_skew.csv || \
	  { echo "handoff: doc/handoff/lane_skew.csv is not this layout's, run make handoff-lanes"; exit 1; }
	cp $< $@

$(HANDOFF_DIR)/lane_skew.rst: doc/handoff/lane_skew.rst $(HANDOFF_DIR)/lane_skew.csv
	cp $< $@

# the timing models against the flat layout, port by port, at each corner
handoff-compare: $(HANDOFF_DIR)/abstract_compare.rst

$(HANDOFF_WORK)/shell.v $(HANDOFF_WORK)/sample.txt &: $(HANDOFF_STAMP) scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py shell --netlist $(HANDOFF_NETLIST) --top $(DESIGN_NAME) \
	  --out $(HANDOFF_WORK)/shell.v
	$(PYTHON) scripts/handoff_compare.py sample --netlist $(HANDOFF_NETLIST) --top $(DESIGN_NAME) \
	  --out $(HANDOFF_WORK)/sample.txt

$(HANDOFF_WORK)/compare_flat_%.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_func_%.sdc scripts/handoff_compare.py
	$(PYTHON) scripts/handoff_compare.py sdc --sdc $< --flat $@ --model $(HANDOFF_WORK)/compare_model_$*.sdc

$(HANDOFF_WORK)/compare_model_%.sdc: $(HANDOFF_WORK)/compare_flat_%.sdc ;

$(HANDOFF_WORK)/compare_flat_%.tsv: $(HANDOFF_WORK)/compare_flat_%.sdc $(HANDOFF_WORK)/sample.txt \
    flow/handoff_compare.tcl flow/handoff_corner.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=$* HANDOFF_SIDE=flat HANDOFF_SDC=$< \
	  HANDOFF_SAMPLE=$(HANDOFF_WORK)/sample.txt HANDOFF_OUT=$@.part $(TIMER) flow/handoff_compare.tcl,$(@:.tsv=.log))
	mv $@.part $@

$(HANDOFF_WORK)/compare_model_%.tsv: $(HANDOFF_WORK)/compare_model_%.sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib \
    $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/shell.v $(HANDOFF_WORK)/sample.txt flow/handoff_compare.tcl
	$(call run,env $(handoff_env) HANDOFF_CORNER=$* HANDOFF_SIDE=model HANDOFF_SDC=$< \
	  HANDOFF_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib HANDOFF_SHELL=$(HANDOFF_WORK)/shell.v \
	  HANDOFF_SAMPLE=$(HANDOFF_WORK)/sample.txt HANDOFF_OUT=$@.part $(TIMER) flow/handoff_compare.tcl,$(@:.tsv=.log))
	mv $@.part $@

$(HANDOFF_DIR)/abstract_compare.rst: $(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/compare_flat_$(corner).tsv $(HANDOFF_WORK)/compare_model_$(corner).tsv)
	$(PYTHON) scripts/handoff_compare.py table \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/compare_flat_$(corner).tsv \
	    $(HANDOFF_WORK)/compare_model_$(corner).tsv) \
	  --csv $(HANDOFF_DIR)/abstract_compare.csv --rst $@

$(HANDOFF_DIR)/abstract_compare.csv: $(HANDOFF_DIR)/abstract_compare.rst ;

.SECONDARY: $(HANDOFF_SDC_CHECKS:.ok=.paths) $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,flat model,\
  $(HANDOFF_WORK)/compare_$(side)_$(corner).sdc $(HANDOFF_WORK)/compare_$(side)_$(corner).tsv))
