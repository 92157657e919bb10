# Build, test and sign-off entry points of the ilf block.
# Tool commands live in tools/tools.mk; the fragments in mk/ hold the stages.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := ilf

# LEVELS
# A level is one value of LANES with its own layout and sign-off. LEVEL picks the design
# file, the build folder, the layout settings and the sign-off configuration, and the top
# module is ilf at every level. Release 1.0 is the level ilf.
LEVEL ?= ilf
LEVEL_SUFFIX := $(if $(filter ilf,$(LEVEL)),,_$(LEVEL))
DESIGN_JSON := $(if $(LEVEL_SUFFIX),designs/$(LEVEL).json,design.json)
FLOW_SETTINGS := flow/settings$(LEVEL_SUFFIX).tcl
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
FLOW_BUILD ?= build/$(LEVEL)
BUILD := $(FLOW_BUILD)
export FLOW_BUILD FLOW_SETTINGS

ifeq ($(wildcard $(DESIGN_JSON)),)
$(error LEVEL $(LEVEL) has no design file $(DESIGN_JSON))
endif

# The RTL files and the defines that choose the level, such as ILF_LANES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("$(DESIGN_JSON)")).get("defines", {}); \
	print(" ".join(f"{name}={value}" for name, value in defines.items()))')
ifeq ($(RTL_FILES),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

include tools/tools.mk tools/sim.mk tools/equiv.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help check signoff clean

help:
	@echo "make check       what CI runs: lock, design, bench, flow to the last stage CI reaches, early sign-off"
	@echo "make signoff     the whole flow from a clean build and the sign-off run of ilf (release 1.0)"
	@echo "make signoff-l8  the whole flow and the sign-off run of the 8-lane level ilf_l8"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make cases       regenerate the reference-model cases"
	@echo "LEVEL=ilf_l8     runs a flow, check or sign-off target for that level (ilf when not given)"

clean:
	rm -rf $(BUILD) build/signoff
