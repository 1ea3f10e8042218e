# equivalence of the synthesized and the layout netlists with the RTL
EQUIV_TOOL := eqcheck
REFERENCE_TOOL := gatesyn ref

CHECK_DIR ?= build/checks
LAYOUT_NETLIST ?= $(BUILD)/final/vdc.v
PLACED_NETLIST := $(CHECK_DIR)/netlist/placed.v
EQUIV_THREADS ?= 3
EQUIV_WALL ?= 300
EQUIV_CLOCKS := core_clk fch_clk mgmt_clk
EQUIV_STAGES = $(BUILD)/synth/stages

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
EQUIV_LIBERTY := $(foreach vt,LVT SLVT RVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# the RTL instantiates the RVT clock gate, and the macros stay boxes compared at their pins
REFERENCE_LIBERTY := $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# scan_en is held low and the scan outputs, which the RTL ties off, are taken out of both sides
SCAN_REFERENCE := --remove-port scan_out
SCAN_JOB := --remove-port scan_out --constant scan_en=0

# $(call prove,netlist,folder,reference options,job options[,wanted exit])
# the folder is resolved first, because the checker refuses paths through the build link
define prove
	@rm -rf $(2) && mkdir -p $(2)/in
	$(call run,$(REFERENCE_TOOL) --top $(DESIGN_NAME) -G N_ENGINES=$(N_ENGINES) \
	  $(foreach lib,$(REFERENCE_LIBERTY),--lib $(lib)) $(3) -o $(2)/in/reference.v \
	  --findings $(2)/in/reference.findings $(RTL_FILES),$(2)/reference.log)
	@$(PYTHON) tools/equiv_job.py --work $$(readlink -f $(2)) --top $(DESIGN_NAME) --netlist $(1) \
	  --stages $(EQUIV_STAGES) --findings $(2)/in/reference.findings --liberty $(EQUIV_LIBERTY) \
	  --clock $(EQUIV_CLOCKS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) $(4)
	@cd -P $(2) || exit 1; start=$$(date +%s); \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict:" run.log; \
	  echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $(or $(5),0) || { tail -n 20 run.log; echo "exit $(or $(5),0) was wanted"; exit 1; }
endef

.PHONY: equiv equiv-synth equiv-layout equiv-placed equiv-bad
equiv: equiv-synth equiv-layout

equiv-synth: $(SYNTH_NETLIST)
	$(call prove,$(SYNTH_NETLIST),$(CHECK_DIR)/equiv/synth,,)

# the final routed netlist unless LAYOUT_NETLIST names another
equiv-layout: $(LAYOUT_NETLIST) | equiv-synth
	$(call prove,$(LAYOUT_NETLIST),$(CHECK_DIR)/equiv/layout,$(SCAN_REFERENCE),$(SCAN_JOB))

equiv-placed: $(PLACED_NETLIST)
	$(call prove,$(PLACED_NETLIST),$(CHECK_DIR)/equiv/placed,$(SCAN_REFERENCE),$(SCAN_JOB))

# a copy of the layout netlist with one gate swapped for its dual, which passes only where the
# proof ends in a difference (exit 1)
# its difference took 104 s alone and ran out of 300 s beside three sign-off runs, so it gets a longer budget;
# only exit 1 passes, so the budget never turns a miss into a pass
equiv-bad: private EQUIV_WALL = 900
equiv-bad: $(LAYOUT_NETLIST)
	$(call prove,$(LAYOUT_NETLIST),$(CHECK_DIR)/equiv/bad,$(SCAN_REFERENCE),$(SCAN_JOB) --break-gate,1)
