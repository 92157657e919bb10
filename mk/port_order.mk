# PIN ORDER
# The tables of doc/port_order.rst are generated from the final DEF, and those of another level
# go to a file named after it. The DEF is built where it is missing but not remade here, so that
# the tables can also be written from a copied layout.
PORT_ORDER_DEF ?= $(FLOW_BUILD)/final.def
PORT_ORDER_DOC := doc/port_order$(LEVEL_SUFFIX).rst
PORT_ORDER_BUILD := $(FLOW_BUILD)/port_order
PORT_ORDER_INPUT := $(if $(wildcard $(PORT_ORDER_DEF)),,$(PORT_ORDER_DEF))

.PHONY: port-order port-order-check port-order-bad-case port-order-same port-order-same-bad-case

port-order: $(PORT_ORDER_INPUT)
	tclsh scripts/port_order.tcl $(PORT_ORDER_DEF) $(PORT_ORDER_DOC)

$(PORT_ORDER_BUILD)/port_order.rst: $(PORT_ORDER_INPUT) FORCE
	@mkdir -p $(@D)
	tclsh scripts/port_order.tcl $(PORT_ORDER_DEF) $@

port-order-check: $(PORT_ORDER_BUILD)/port_order.rst
	@test -f $(PORT_ORDER_DOC) || { echo "$(PORT_ORDER_DOC) is missing, see make port-order"; exit 1; }
	@diff -u $(PORT_ORDER_DOC) $< > $(PORT_ORDER_BUILD)/port_order.diff || \
	    { head -40 $(PORT_ORDER_BUILD)/port_order.diff; \
	      echo "$(PORT_ORDER_DOC) does not match $(PORT_ORDER_DEF), see make port-order"; exit 1; }
	@echo "$(PORT_ORDER_DOC) matches $(PORT_ORDER_DEF)"

# Every level keeps the pin edges and order of ilf, whose tables are doc/port_order.rst.
# Positions and pitches follow each level's own outline and are not compared.
port-order-same: $(PORT_ORDER_BUILD)/port_order.rst
	tclsh scripts/check_pin_order.tcl doc/port_order.rst $<

# A copy of the tables with row0_valid and row0_ready exchanged must be refused.
port-order-same-bad-case: $(PORT_ORDER_BUILD)/port_order.rst
	@awk '/``row0_valid``/ { sub(/row0_valid/, "row0_ready"); print; next } \
	      /``row0_ready``/ { sub(/row0_ready/, "row0_valid") } { print }' $< > $(PORT_ORDER_BUILD)/swapped.rst
	@if tclsh scripts/check_pin_order.tcl doc/port_order.rst $(PORT_ORDER_BUILD)/swapped.rst \
	        > $(PORT_ORDER_BUILD)/swapped.log 2>&1; then \
	    echo "bad case: check_pin_order passed tables with row0_valid and row0_ready exchanged"; exit 1; fi
	@grep -q -F 'row 1: ``row0_ready``' $(PORT_ORDER_BUILD)/swapped.log || \
	    { cat $(PORT_ORDER_BUILD)/swapped.log; echo "bad case: check_pin_order failed for another reason"; exit 1; }
	@cat $(PORT_ORDER_BUILD)/swapped.log
	@echo "bad case: check_pin_order fails on two exchanged row pins, as it must"

# A copy of the DEF gets row0_data[100] on the south edge of the west leg, and the script
# must refuse it for that pin.
port-order-bad-case: $(PORT_ORDER_INPUT)
	@mkdir -p $(PORT_ORDER_BUILD)
	@awk 'moving && /FIXED|PLACED/ { sub(/\( *-?[0-9]+ +-?[0-9]+ *\)/, "( 150000 42 )"); moving = 0 } \
	      index($$0, "- row0_data[100] + ") { moving = 1 } { print }' $(PORT_ORDER_DEF) > $(PORT_ORDER_BUILD)/moved_pin.def
	@grep -q -F '+ FIXED ( 150000 42 ) N ;' $(PORT_ORDER_BUILD)/moved_pin.def || \
	    { echo "bad case: row0_data[100] was not found in $(PORT_ORDER_DEF)"; exit 1; }
	@if tclsh scripts/port_order.tcl $(PORT_ORDER_BUILD)/moved_pin.def $(PORT_ORDER_BUILD)/moved_pin.rst \
	        > $(PORT_ORDER_BUILD)/moved_pin.log 2>&1; then \
	    echo "bad case: port_order passed a DEF with row0_data[100] on the south edge"; exit 1; fi
	@grep -q -F 'row0_data[100] (not on the west edge)' $(PORT_ORDER_BUILD)/moved_pin.log || \
	    { cat $(PORT_ORDER_BUILD)/moved_pin.log; echo "bad case: port_order failed for another reason"; exit 1; }
	@rm -f $(PORT_ORDER_BUILD)/moved_pin.def
	@cat $(PORT_ORDER_BUILD)/moved_pin.log
	@echo "bad case: port_order fails on a row pin moved onto the south edge, as it must"

# ABSTRACT PINS
# The hand-off abstract must have every signal pin where the final DEF has it.
LEF_PINS_LEF ?= $(FLOW_BUILD)/handoff/ilf.lef
LEF_PINS_INPUT := $(if $(wildcard $(LEF_PINS_LEF)),,$(LEF_PINS_LEF))

.PHONY: lef-pins-check lef-pins-bad-case

lef-pins-check: $(PORT_ORDER_INPUT) $(LEF_PINS_INPUT)
	tclsh scripts/check_lef_pins.tcl $(PORT_ORDER_DEF) $(LEF_PINS_LEF)

# A copy of the abstract gets the pin irq 1 um further east, and the check must refuse it.
lef-pins-bad-case: $(PORT_ORDER_INPUT) $(LEF_PINS_INPUT)
	@mkdir -p $(PORT_ORDER_BUILD)
	@awk 'moving && $$1 == "RECT" { $$2 = $$2 + 1; $$4 = $$4 + 1; moving = 0 } \
	      $$1 == "PIN" && $$2 == "irq" { moving = 1 } { print }' $(LEF_PINS_LEF) > $(PORT_ORDER_BUILD)/moved_pin.lef
	@if tclsh scripts/check_lef_pins.tcl $(PORT_ORDER_DEF) $(PORT_ORDER_BUILD)/moved_pin.lef \
	        > $(PORT_ORDER_BUILD)/moved_pin_lef.log 2>&1; then \
	    echo "bad case: check_lef_pins passed an abstract with irq moved"; exit 1; fi
	@grep -q 'irq (abstract' $(PORT_ORDER_BUILD)/moved_pin_lef.log || \
	    { cat $(PORT_ORDER_BUILD)/moved_pin_lef.log; echo "bad case: check_lef_pins failed for another reason"; exit 1; }
	@rm -f $(PORT_ORDER_BUILD)/moved_pin.lef
	@cat $(PORT_ORDER_BUILD)/moved_pin_lef.log
	@echo "bad case: check_lef_pins fails on an abstract with irq moved, as it must"
