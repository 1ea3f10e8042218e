# synthesis, place and route and pictures, with their thread count pinned
THREADS ?= 8
PYTHON ?= python3

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SYNTH_SCRIPT := tools/synth.tcl

SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR = $(PNR_TOOL) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null)
