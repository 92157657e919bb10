# OWN CHECKS
# Four-state reset check, the two fixed latencies and the scan shift. The simulator and its
# options are in tools/sim.mk.
# tools/sim.mk is included by the top Makefile

PYTHON ?= python3
XCHECK_BUILD ?= build/xcheck
XCHECK_RTL ?= $(RTL_FILES)
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth.v
LATENCY_CASE ?= tests/cases/s64_small
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt

# The final layout, after the ECO. make builds it first where it is missing, so that a clean
# checkout never falls back to an earlier stage.
LAYOUT_DEF ?= $(FLOW_BUILD)/final.def
LAYOUT_NETLIST := $(XCHECK_BUILD)/layout.v
LATENCY_NETLIST ?= $(LAYOUT_NETLIST)

# MODELS
# The kit has models of its RVT cells only. LVT and SLVT cells have the same functions, so
# renamed copies of the RVT models stand in for them, outside the repository. dff.v is left
# out because it repeats three flops of the SEQ file without their unknown states.
MACRO_MODELS := models/fakeram7_256x32.sv models/fakeram_256x64.sv models/fakeregfile_64x64.sv
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_NAMES := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
CELL_COPIES := $(foreach vt,L SL,$(CELL_MODEL_NAMES:%=$(XCHECK_BUILD)/cells/%_$(vt).v))

RTL_MODELS := $(MACRO_MODELS) models/AND2x2_ASAP7_75t_R.sv $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
NETLIST_MODELS := $(MACRO_MODELS) $(CELL_MODEL_NAMES:%=$(CELL_MODEL_DIR)/%.v) $(CELL_COPIES)

$(XCHECK_BUILD)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XCHECK_BUILD)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(XCHECK_BUILD):
	mkdir -p $@

# LAYOUT NETLIST
$(LAYOUT_NETLIST): $(LAYOUT_DEF) tb/layout_netlist.tcl flow/platform.tcl flow/settings.tcl | $(XCHECK_BUILD)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ openroad -no_init -no_splash -exit tb/layout_netlist.tcl \
		> $(XCHECK_BUILD)/layout_netlist.log 2>&1 || { tail -20 $(XCHECK_BUILD)/layout_netlist.log; exit 1; }

.PHONY: xcheck xcheck-rtl xcheck-synth latency latency-rtl latency-netlist scan-sim check-own

check-own: flow-check flow-check-routed flow-check-cases xcheck latency scan-sim

# RESET FROM UNKNOWN
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: | $(XCHECK_BUILD)
	$(call sim_four_state,reset_x_tb,$(XCHECK_BUILD)/reset_x_rtl.log,tb/reset_x_tb.sv $(XCHECK_RTL) $(RTL_MODELS))

xcheck-synth: $(SYNTH_NETLIST) $(CELL_COPIES) | $(XCHECK_BUILD)
	$(call sim_four_state,reset_x_tb,$(XCHECK_BUILD)/reset_x_synth.log,tb/reset_x_tb.sv $(SYNTH_NETLIST) $(NETLIST_MODELS))

# FIXED LATENCIES
latency: latency-rtl latency-netlist

latency-rtl: | $(XCHECK_BUILD)
	$(call sim_four_state,latency_tb,$(XCHECK_BUILD)/latency_rtl.log,tb/latency_tb.sv $(XCHECK_RTL) $(RTL_MODELS),,,+case=$(LATENCY_CASE))

$(XCHECK_BUILD)/latency_probes.svh: $(LATENCY_NETLIST) tb/latency_probes.py | $(XCHECK_BUILD)
	$(PYTHON) tb/latency_probes.py $< $@

latency-netlist: $(LATENCY_NETLIST) $(XCHECK_BUILD)/latency_probes.svh $(CELL_COPIES)
	$(call sim_four_state,latency_tb,$(XCHECK_BUILD)/latency_netlist.log,tb/latency_tb.sv $(LATENCY_NETLIST) $(NETLIST_MODELS),NETLIST,$(XCHECK_BUILD),+case=$(LATENCY_CASE))

# SCAN SHIFT
scan-sim: $(LAYOUT_NETLIST) $(CELL_COPIES)
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: no chain description $(SCAN_CHAINS)"; exit 1; }
	$(call sim_four_state,scan_shift_tb,$(XCHECK_BUILD)/scan_shift.log,tb/scan_shift_tb.sv $(LAYOUT_NETLIST) $(NETLIST_MODELS),,,+chains=$(SCAN_CHAINS))
