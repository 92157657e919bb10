# LAYOUT OF A METAL-ONLY CHANGE
# It follows mk/flow.mk, whose stamps and settings it uses.
ifeq ($(LEVEL),$(ECO_LEVEL))
# Gate kinds of a spare cluster, from the layout settings
SPARE_GATES := $(shell echo 'source flow/settings.tcl; puts [lsearch -all -inline -not -regexp [dict keys $$spare_kinds] {^(TIE|SDF)}]' | tclsh)

eco-change: $(FLOW_BUILD)/final.def

# The new logic is mapped onto the spare clusters' gate kinds.
$(STAMPS)/eco_logic: eco/$(ECO_LEVEL)_delta.sv tools/spare_logic.tcl flow/settings.tcl FORCE
	$(stamp_inputs)

$(FLOW_BUILD)/eco_logic.v: $(STAMPS)/eco_logic
	@mkdir -p $(@D)
	$(call spare_logic,$@,$(ECO_LEVEL)_delta,$(SPARE_GATES),eco/$(ECO_LEVEL)_delta.sv)

$(STAMPS)/eco_change: flow/eco_change.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco_logic.v $(ECO_BASE)/final.odb $(ECO_BASE_SHA) FORCE
	$(stamp_inputs)

$(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_BASE)/scan_chains.txt: FORCE
	$(MAKE) --no-print-directory LEVEL=ilf FLOW_BUILD=$(ECO_BASE) $(ECO_BASE)/final.def $(ECO_BASE)/final.odb \
	    $(ECO_BASE)/scan_chains.txt

$(FLOW_BUILD)/eco_unrouted.def: $(STAMPS)/eco_change
	@$(MAKE) --no-print-directory eco-base-check
	@mkdir -p $(FLOW_BUILD)/logs
	$(call place_and_route,flow/eco_change.tcl,$(FLOW_BUILD)/logs/eco_change.log)

# Every untouched net is held as fixed metal while the router lays the changed nets, and their
# wires are then spliced into the patched DEF.
$(FLOW_BUILD)/eco_held.def: $(FLOW_BUILD)/eco_unrouted.def flow/eco_nets.py
	python3 flow/eco_nets.py hold --def $< --changed $(FLOW_BUILD)/eco_changed_nets.txt --out $@ \
	    > $(FLOW_BUILD)/logs/eco_hold.log 2>&1 || { cat $(FLOW_BUILD)/logs/eco_hold.log; exit 1; }

$(STAMPS)/eco_route: flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/eco_held.def FORCE
	$(stamp_inputs)

$(FLOW_BUILD)/eco_routed_scratch.def: $(STAMPS)/eco_route
	$(call place_and_route,flow/eco_route.tcl,$(FLOW_BUILD)/logs/eco_route.log)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/eco_routed_scratch.def $(FLOW_BUILD)/eco_unrouted.def flow/eco_nets.py
	python3 flow/eco_nets.py splice --def $(FLOW_BUILD)/eco_unrouted.def --routed $< \
	    --changed $(FLOW_BUILD)/eco_changed_nets.txt --out $@
	python3 flow/eco_nets.py layers --def $(ECO_BASE)/final.def --routed $@ \
	    --changed $(FLOW_BUILD)/eco_changed_nets.txt --out $(FLOW_BUILD)/reports/eco_layers.txt > /dev/null

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.def flow/eco_final.tcl
	$(call place_and_route,flow/eco_final.tcl,$(FLOW_BUILD)/logs/eco_final.log)
endif

# Setup and hold through the new logic, from the flow's own extraction
ifeq ($(LEVEL),$(ECO_LEVEL))
eco-timing: $(FLOW_BUILD)/reports/eco_timing.txt

$(FLOW_BUILD)/reports/eco_timing.txt: $(FLOW_BUILD)/final.odb flow/eco_timing.tcl
	$(call place_and_route,flow/eco_timing.tcl,$(FLOW_BUILD)/logs/eco_timing.log)
endif
