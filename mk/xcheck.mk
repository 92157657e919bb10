# OWN CHECKS
# Four-state reset check, the two fixed latencies and the scan shift. The simulator and its
# options are in tools/sim.mk.
# tools/sim.mk is included by the top Makefile

PYTHON ?= python3

# LEVEL
# The checks of a level run with the files and defines of its design file and the netlists of its
# own build folder, for example make xcheck latency LEVEL=ilf_l8.
LEVEL ?= ilf
XCHECK_DESIGN ?= $(if $(filter ilf,$(LEVEL)),design.json,designs/$(LEVEL).json)
XCHECK_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))')
XCHECK_DEFINES ?= $(shell $(PYTHON) -c 'import json; defines = json.load(open("$(XCHECK_DESIGN)")).get("defines", {}); \
	print(" ".join(f"{name}={value}" for name, value in defines.items()))')
XCHECK_LANES = $(or $(patsubst ILF_LANES=%,%,$(filter ILF_LANES=%,$(XCHECK_DEFINES))),16)
XCHECK_BUILD ?= build/xcheck$(if $(filter ilf,$(LEVEL)),,_$(LEVEL))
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
$(LAYOUT_NETLIST): $(LAYOUT_DEF) tb/layout_netlist.tcl flow/platform.tcl $(FLOW_SETTINGS) | $(XCHECK_BUILD)
	LAYOUT_DEF=$< LAYOUT_NETLIST=$@ openroad -no_init -no_splash -exit tb/layout_netlist.tcl \
		> $(XCHECK_BUILD)/layout_netlist.log 2>&1 || { tail -20 $(XCHECK_BUILD)/layout_netlist.log; exit 1; }

.PHONY: xcheck xcheck-rtl xcheck-synth latency latency-rtl latency-netlist latency-bad-case latency-pending-bad-case \
        scan-sim check-own

# A metal-only change has no placement stage of its own, so its flow checks start at the final layout.
check-own: $(if $(filter $(LEVEL),$(ECO_LEVELS)),,flow-check) flow-check-routed flow-check-cases xcheck latency \
           latency-bad-case latency-pending-bad-case scan-sim

# A design file that gives no RTL would leave the bench alone in the run.
xcheck_sources = $(if $(XCHECK_RTL),$(XCHECK_RTL),$(error $(XCHECK_DESIGN) gives no RTL files))

# RESET FROM UNKNOWN
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: | $(XCHECK_BUILD)
	$(call sim_four_state,reset_x_tb,$(XCHECK_BUILD)/reset_x_rtl.log,tb/reset_x_tb.sv $(xcheck_sources) $(RTL_MODELS),$(XCHECK_DEFINES))

xcheck-synth: $(SYNTH_NETLIST) $(CELL_COPIES) | $(XCHECK_BUILD)
	$(call sim_four_state,reset_x_tb,$(XCHECK_BUILD)/reset_x_synth.log,tb/reset_x_tb.sv $(SYNTH_NETLIST) $(NETLIST_MODELS),$(XCHECK_DEFINES))

# FIXED LATENCIES
# The probe include depends on the lanes, so it is written again for every run. The line-store
# read counted from the scheduler's descriptor misses its limit, and the bench passes it only as
# the level's row in signoff/pending (make check, own rows of the pending list).
LATENCY_KEY = $(LEVEL)_line_store_read_from_scheduler
LATENCY_ARGS = +case=$(LATENCY_CASE) $(call pending_args,$(LATENCY_KEY))

latency: latency-rtl latency-netlist

latency-rtl: | $(XCHECK_BUILD)
	$(call sim_four_state,latency_tb,$(XCHECK_BUILD)/latency_rtl.log,tb/latency_tb.sv $(xcheck_sources) $(RTL_MODELS),$(XCHECK_DEFINES),,$(LATENCY_ARGS))

latency-netlist: $(LATENCY_NETLIST) $(CELL_COPIES) | $(XCHECK_BUILD)
	$(PYTHON) tb/latency_probes.py --lanes $(XCHECK_LANES) $(LATENCY_NETLIST) $(XCHECK_BUILD)/latency_probes.svh
	$(call sim_four_state,latency_tb,$(XCHECK_BUILD)/latency_netlist.log,tb/latency_tb.sv $(LATENCY_NETLIST) $(NETLIST_MODELS),$(XCHECK_DEFINES) NETLIST,$(XCHECK_BUILD),$(LATENCY_ARGS))

# Bad case of the pending row: the RTL run against a copy of the list with the level's row taken
# out, or put in where the figure is met, must fail on that row alone.
LATENCY_PENDING_BAD := $(XCHECK_BUILD)/pending_bad

latency-pending-bad-case: | $(XCHECK_BUILD)
	@mkdir -p $(LATENCY_PENDING_BAD)
	@$(call pending_flip,$(LATENCY_KEY),$(LATENCY_PENDING_BAD)/pending)
	@if ( $(call sim_four_state,latency_tb,$(LATENCY_PENDING_BAD)/latency.log,tb/latency_tb.sv $(xcheck_sources) \
		$(RTL_MODELS),$(XCHECK_DEFINES),,+case=$(LATENCY_CASE) \
		$(call pending_args,$(LATENCY_KEY),$(LATENCY_PENDING_BAD)/pending)) ) > /dev/null; then \
		echo "bad case: the latency bench passed with the row $(LATENCY_KEY) $(call pending_flipped,$(LATENCY_KEY)) the pending list"; \
		exit 1; fi
	@if [ "$$(grep -c '^LATENCY error' $(LATENCY_PENDING_BAD)/latency.log)" != 1 ] || \
		! grep -qE '^LATENCY error.* row $(LATENCY_KEY)( |$$)' $(LATENCY_PENDING_BAD)/latency.log; then \
		echo "bad case: the latency bench failed for another reason, see $(LATENCY_PENDING_BAD)/latency.log"; exit 1; fi
	@echo "bad case: the latency bench fails with the row $(LATENCY_KEY) $(call pending_flipped,$(LATENCY_KEY)) the pending list, as it must"
	@grep '^LATENCY error' $(LATENCY_PENDING_BAD)/latency.log

# BAD CASE OF THE READ PATH
# A copy of the netlist with one more flop in front of the line store's data station must fail the
# bench on a read, not for another reason. At 8 lanes the flop costs a whole step of 2 cycles, and a
# read of 6 cycles is still within the limit, so the bench fails there only on the reads that are
# lost. READ_PATH_FLOPS=2 makes it fail on the count too.
LATENCY_BAD_BUILD := $(XCHECK_BUILD)/read_path_bad
READ_PATH_FLOPS ?= 1
read_path_flops = $(if $(filter 1,$(READ_PATH_FLOPS)),one more flop,$(READ_PATH_FLOPS) more flops)

latency-bad-case: $(LATENCY_NETLIST) $(CELL_COPIES)
	@mkdir -p $(LATENCY_BAD_BUILD)
	$(PYTHON) tb/read_path_delay.py --flops $(READ_PATH_FLOPS) $(LATENCY_NETLIST) $(LATENCY_BAD_BUILD)/netlist.v
	$(PYTHON) tb/latency_probes.py --lanes $(XCHECK_LANES) $(LATENCY_BAD_BUILD)/netlist.v $(LATENCY_BAD_BUILD)/latency_probes.svh
	@if ( $(call sim_four_state,latency_tb,$(LATENCY_BAD_BUILD)/latency.log,tb/latency_tb.sv $(LATENCY_BAD_BUILD)/netlist.v \
		$(NETLIST_MODELS),$(XCHECK_DEFINES) NETLIST,$(LATENCY_BAD_BUILD),$(LATENCY_ARGS)) ); then \
		echo "bad case: the latency bench passed a netlist with $(read_path_flops) in the read path"; exit 1; fi
	@grep -q '^LATENCY error.* read of address' $(LATENCY_BAD_BUILD)/latency.log || \
		{ echo "bad case: the latency bench failed for another reason, see $(LATENCY_BAD_BUILD)/latency.log"; exit 1; }
	@echo "bad case: the latency bench fails on $(read_path_flops) in the read path, as it must"

# SCAN SHIFT
scan-sim: $(LAYOUT_NETLIST) $(CELL_COPIES)
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: no chain description $(SCAN_CHAINS)"; exit 1; }
	$(call sim_four_state,scan_shift_tb,$(XCHECK_BUILD)/scan_shift.log,tb/scan_shift_tb.sv $(LAYOUT_NETLIST) $(NETLIST_MODELS),,,+chains=$(SCAN_CHAINS))
