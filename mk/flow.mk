FLOW_BUILD ?= build/ilf
STAMPS := $(FLOW_BUILD)/stamps
export FLOW_BUILD

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
SDC := constraints/ilf.sdc
FLOW_COMMON := flow/settings.tcl flow/platform.tcl $(SDC)

STAGES := 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_scan_stitch 7_global_place 8_detail_place

.PHONY: synth floorplan macros pins pdn scan place flow-check flow-check-cases flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
macros: $(FLOW_BUILD)/2_macros.odb
pins: $(FLOW_BUILD)/3_pins.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
scan: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.png

# A stamp holds the checksums of a stage's inputs, and is rewritten only when they change.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: tools/synth.tcl $(SDC) $(RTL_FILES) FORCE
	$(stamp_inputs)

$(FLOW_BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(FLOW_BUILD)
	$(call synthesize,$(FLOW_BUILD),$(SDC),$(RTL_FILES))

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

$(foreach stage,$(filter-out 1_floorplan,$(STAGES)),$(eval \
$(STAMPS)/$(stage): flow/$(stage).tcl $(FLOW_COMMON) $(FLOW_BUILD)/$(previous_$(stage)) FORCE ; $$(stamp_inputs)))

$(FLOW_BUILD)/%.odb: $(STAMPS)/%
	@mkdir -p $(FLOW_BUILD)/logs
	$(call place_and_route,flow/$*.tcl,$(FLOW_BUILD)/logs/$*.log)

# The placement stage writes the DEF beside its database.
$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/8_detail_place.odb
	@test -f $@

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/8_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1

# FLOW CHECKS
flow-check: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/placed.def
	tclsh scripts/check_slvt.tcl $(FLOW_BUILD)/synth.v
	tclsh scripts/check_slvt.tcl $(FLOW_BUILD)/placed.def
	tclsh scripts/check_floorplan.tcl flow/settings.tcl $(FLOW_BUILD)/placed.def \
	    $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/reports/1_floorplan.txt

# Each check must fail on its bad case, and on the items that the case breaks.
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
	@echo "both flow checks failed on their bad cases, as they must"

flow-clean:
	rm -rf $(FLOW_BUILD)
