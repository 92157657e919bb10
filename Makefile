# Build, test and sign-off entry points of the ilf block.
# Tool commands live in tools/tools.mk; the fragments in mk/ hold the stages.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP      := ilf
BUILD    := build/$(TOP)
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk tools/sim.mk tools/equiv.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help check signoff clean

help:
	@echo "make check    what CI runs: lock, design, bench, flow to the last stage CI reaches, early sign-off"
	@echo "make signoff  the whole flow from a clean build and the sign-off run"
	@echo "make model    the Murphi models (outside CI)"
	@echo "make cases    regenerate the reference-model cases"

clean:
	rm -rf $(BUILD) build/signoff
