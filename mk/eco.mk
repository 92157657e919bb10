# METAL-ONLY CHANGE
# ilf_eco1 is the signed-off layout of ilf changed in metal and via layers alone. Its RTL and
# bench are a copy of the frozen sources with eco/ilf_eco1.patch applied, so that the sources
# of ilf stay as they were signed off, and its layout is made from the final database of ilf.
ECO_LEVELS := ilf_eco1
ECO_LEVEL := ilf_eco1
ECO_BUILD := build/$(ECO_LEVEL)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO_LEVEL).patch
ECO_BASE ?= build/ilf
ECO_BASE_SHA := eco/$(ECO_LEVEL)_base.sha256

.PHONY: eco-source eco-base eco-base-check eco-change

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

$(ECO_SOURCE)/rtl/%.sv $(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/applied
	@test -f $@

# The bench of the level builds from the patched copy.
build/bench_$(ECO_LEVEL)/sources.f: $(ECO_SOURCE)/applied

# BASE
# The change fits only the base that was signed off, so make stops when a rebuilt base's final
# DEF differs from the checksum committed at its sign-off.
eco-base:
	$(MAKE) --no-print-directory LEVEL=ilf FLOW_BUILD=$(ECO_BASE) $(ECO_BASE)/final.def $(ECO_BASE)/final.odb

eco-base-check:
	@expected=$$(cut -d' ' -f1 $(ECO_BASE_SHA)); built=$$(sha256sum < $(ECO_BASE)/final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$built" ]; then \
	    echo "$(ECO_BASE)/final.def ($${built:0:8}) is not the signed-off base of $(ECO_LEVEL) ($${expected:0:8}):"; \
	    echo "the change would be made on another layout, so it stops here"; exit 1; fi; \
	echo "$(ECO_BASE)/final.def is the signed-off base of $(ECO_LEVEL) ($${built:0:8})"

# The change keeps the base's scan chains and floorplan, so the own checks read them there.
ifeq ($(LEVEL),$(ECO_LEVEL))
FLOW_CHAINS := $(ECO_BASE)/scan_chains.txt
FLOW_FLOORPLAN_REPORT := $(ECO_BASE)/reports/1_floorplan.txt
SCAN_CHAINS := $(ECO_BASE)/scan_chains.txt
endif

# The spare flops that the change uses take their registers' names in the equivalence
# checker's copy of the netlist.
ifeq ($(LEVEL),$(ECO_LEVEL))
EQUIV_JOB_OPTIONS := --rename-map $(ECO_BUILD)/eco_registers.txt --names-from $(ECO_BUILD)/synth.v
endif
