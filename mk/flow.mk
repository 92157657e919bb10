# LEVEL, FLOW_BUILD, FLOW_SETTINGS, RTL_FILES and RTL_DEFINES come from the top Makefile.
STAMPS := $(FLOW_BUILD)/stamps

# A metal-only change keeps the chains and the floorplan of its base.
FLOW_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
FLOW_FLOORPLAN_REPORT ?= $(FLOW_BUILD)/reports/1_floorplan.txt

SDC := constraints/ilf.sdc
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS) flow/platform.tcl $(SDC) $(PNR_SETTINGS)

ROUTE_STAGES := 9_cts 10_global_route 11_detail_route 12_fill 13_eco
STAGES := 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_scan_stitch 7_global_place 8_detail_place $(ROUTE_STAGES)

.PHONY: synth floorplan macros pins pdn scan place cts global-route route gds handoff eco \
        flow-check flow-check-routed flow-check-cases flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
macros: $(FLOW_BUILD)/2_macros.odb
pins: $(FLOW_BUILD)/3_pins.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
scan: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.png
cts: $(FLOW_BUILD)/9_cts.odb
global-route: $(FLOW_BUILD)/10_global_route.odb
route: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/routed.png
gds: $(FLOW_BUILD)/final.gds
eco: $(FLOW_BUILD)/13_eco.odb

# A stamp holds the checksums of a stage's inputs, and is rewritten only when they change.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The level's defines are kept in a file of their own, which changes only with them, so that
# synthesis and the equivalence reference are redone for a new define and not for other
# edits of the design file.
$(FLOW_BUILD)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_DEFINES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth: tools/synth.tcl $(SDC) $(RTL_FILES) $(FLOW_BUILD)/defines.txt FORCE
	$(stamp_inputs)

$(FLOW_BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)
	$(call synthesize,$(FLOW_BUILD),$(SDC),$(RTL_FILES),$(RTL_DEFINES))

$(STAMPS)/1_floorplan: flow/1_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/synth.v FORCE
	$(stamp_inputs)

# Each later stage reads the database of the one before it.
previous_1_floorplan := synth.v
previous_2_macros := 1_floorplan.odb
previous_3_pins := 2_macros.odb
previous_4_pdn := 3_pins.odb
previous_5_scan_swap := 4_pdn.odb
previous_6_scan_stitch := 5_scan_swap.odb
previous_7_global_place := 6_scan_stitch.odb
previous_8_detail_place := 7_global_place.odb
previous_9_cts := 8_detail_place.odb
previous_10_global_route := 9_cts.odb
previous_11_detail_route := 10_global_route.odb
previous_12_fill := 11_detail_route.odb
previous_13_eco := 12_fill.odb

# From the clock tree on, stages also share the report procedures, and the stitch stage makes
# the placement regions.
flow_inputs = flow/$(1).tcl $(FLOW_COMMON) $(if $(filter $(ROUTE_STAGES),$(1)),flow/report.tcl) \
	$(if $(filter 6_scan_stitch,$(1)),flow/regions.tcl flow/spares.tcl)

$(foreach stage,$(filter-out 1_floorplan,$(STAGES)),$(eval \
$(STAMPS)/$(stage): $(call flow_inputs,$(stage)) $(FLOW_BUILD)/$(previous_$(stage)) FORCE ; $$(stamp_inputs)))

$(FLOW_BUILD)/%.odb: $(STAMPS)/%
	@mkdir -p $(FLOW_BUILD)/logs
	$(call place_and_route,flow/$*.tcl,$(FLOW_BUILD)/logs/$*.log)

# The placement stage writes the DEF beside its database.
$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/8_detail_place.odb
	@test -f $@

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/8_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1

# The fill stage writes the routed DEF, where the ECO starts, and the ECO stage writes
# the final database and DEF beside its own.
$(FLOW_BUILD)/routed.def: $(FLOW_BUILD)/12_fill.odb
	@test -f $@

# A metal-only change level makes its final database by its own stages (mk/eco.mk).
ifeq ($(filter $(LEVEL),$(ECO_LEVELS)),)
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/13_eco.odb
	@test -f $@
endif

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/route_image.tcl > $(FLOW_BUILD)/logs/route_image.log 2>&1

# GDS
# The cells' layouts are merged into the routed DEF. The SRAMs have none and stay black boxes.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd def_file=$< -rd out=$@ \
	    > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract, netlist, constraints and parasitics come from one session, and the timing
# model of each corner from a session of its own.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,ilf.lef ilf.v ilf.sdc $(HANDOFF_CORNERS:%=ilf_%.spef))

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CORNERS:%=$(HANDOFF)/ilf_%.lib) $(HANDOFF)/scan_chains.txt $(FLOW_BUILD)/final.gds

# The scan stitch writes the order of every chain.
$(HANDOFF)/scan_chains.txt: $(FLOW_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

ifeq ($(filter $(LEVEL),$(ECO_LEVELS)),)
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/6_scan_stitch.odb
	@test -f $@
endif

$(HANDOFF_VIEWS) &: $(FLOW_BUILD)/final.odb flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF) $(FLOW_BUILD)/logs
	$(call place_and_route,flow/handoff.tcl,$(FLOW_BUILD)/logs/handoff.log)

$(HANDOFF)/ilf_%.lib: $(HANDOFF)/ilf_%.spef flow/handoff_timing.tcl $(FLOW_COMMON)
	HANDOFF_CORNER=$* $(call place_and_route,flow/handoff_timing.tcl,$(FLOW_BUILD)/logs/handoff_$*.log)

# FLOW CHECKS
flow-check: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/placed.def
	tclsh scripts/check_slvt.tcl $(FLOW_BUILD)/synth.v
	tclsh scripts/check_slvt.tcl $(FLOW_BUILD)/placed.def
	tclsh scripts/check_floorplan.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/placed.def \
	    $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/reports/1_floorplan.txt

# The same checks on the routed layout, where the tree, repair and ECO cells have joined.
flow-check-routed: $(FLOW_BUILD)/final.def
	tclsh scripts/check_slvt.tcl $(FLOW_BUILD)/final.def
	tclsh scripts/check_floorplan.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/final.def \
	    $(FLOW_CHAINS) $(FLOW_FLOORPLAN_REPORT)

# Each check must fail on its bad case, and on the items that the case breaks. The bad floorplan
# is checked against the settings of ilf at every level, since it breaks the frozen outline too.
flow-check-cases:
	@if tclsh scripts/check_slvt.tcl tests/cases/slvt_over_limit.v; then \
	    echo "check_slvt passed a netlist with 40% SLVT"; exit 1; fi
	@mkdir -p $(FLOW_BUILD)
	@tclsh scripts/check_floorplan.tcl flow/settings.tcl tests/cases/floorplan_bad.def \
	    tests/cases/scan_chains_bad.txt tests/cases/floorplan_report_bad.txt > $(FLOW_BUILD)/floorplan_bad.txt; \
	    test $$? -eq 1 || { echo "check_floorplan did not fail on its bad case"; exit 1; }
	@for item in outline start_utilization keepouts macros pins layers scan_chains; do \
	    grep -q "^FAIL $$item:" $(FLOW_BUILD)/floorplan_bad.txt || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@grep -q "not the frozen" $(FLOW_BUILD)/floorplan_bad.txt || { echo "check_floorplan missed the frozen outline"; exit 1; }
	@echo "both flow checks failed on their bad cases, as they must"

flow-clean:
	rm -rf $(FLOW_BUILD)

# BUS PLAN
# The tables of doc/bus_plan.rst are generated from the final database, and those of another
# level go to a file named after it.
.PHONY: bus-plan
bus-plan: $(FLOW_BUILD)/final.odb flow/bus_plan.tcl $(FLOW_COMMON)
	BUS_PLAN_OUT=doc/bus_plan_tables$(LEVEL_SUFFIX).rst \
	    $(call place_and_route,flow/bus_plan.tcl,$(FLOW_BUILD)/logs/bus_plan.log)
