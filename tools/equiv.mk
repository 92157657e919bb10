# FLOW_BUILD, RTL_FILES and RTL_DEFINES are the level's, from the top Makefile.
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
EQUIV_WALL ?= 1200
EQUIV_THREADS ?= 4
EQUIV_FINAL_STAGE ?= final
EQUIV_STAGES ?= $(FLOW_BUILD)/synth_stages
EQUIV_JOB_OPTIONS ?=

# The RTL ties the scan outputs low and the layout stitches the chains to them, so they are
# left out of both designs, and scan_en is held low to keep the flops on their data inputs.
EQUIV_CLOCKS := core_clk hclk
EQUIV_REMOVED := scan_out
EQUIV_CONSTANTS := scan_en=0

EQUIV_TOOL = python3 tools/equiv.py --top ilf --threads $(EQUIV_THREADS) $(addprefix --remove-port ,$(EQUIV_REMOVED))

.PHONY: equiv equiv-synth equiv-placed equiv-final equiv-bad-case

equiv: equiv-synth equiv-placed
equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-placed: $(EQUIV_DIR)/placed.pass
equiv-final: $(EQUIV_DIR)/final.pass

# REFERENCE
# The reference is read with the level's defines, as synthesis reads the RTL.
$(EQUIV_DIR)/ref/ref.v: $(RTL_FILES) $(FLOW_BUILD)/defines.txt tools/equiv.py
	$(EQUIV_TOOL) ref $(addprefix --define ,$(RTL_DEFINES)) $(@D) $(RTL_FILES)

# NETLISTS FROM THE LAYOUT
$(EQUIV_DIR)/placed.v: $(FLOW_BUILD)/8_detail_place.odb flow/netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_BUILD) STAGE=8_detail_place OUT=$@ $(call place_and_route,flow/netlist.tcl,$(EQUIV_DIR)/placed_netlist.log)

$(EQUIV_DIR)/final.v: $(FLOW_BUILD)/$(EQUIV_FINAL_STAGE).odb flow/netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_BUILD) STAGE=$(EQUIV_FINAL_STAGE) OUT=$@ $(call place_and_route,flow/netlist.tcl,$(EQUIV_DIR)/final_netlist.log)

# CHECKS
# $(call equiv_job,CASE,NETLIST,OPTIONS) prepares the folder of one case.
equiv_job = $(EQUIV_TOOL) job --ref $(EQUIV_DIR)/ref --stages $(EQUIV_STAGES) --netlist $(2) \
	--out $(EQUIV_DIR)/$(1) $(addprefix --clock ,$(EQUIV_CLOCKS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	--wall $(EQUIV_WALL) $(EQUIV_JOB_OPTIONS) $(3)

# $(call equiv_run,CASE) runs the checker in the real path of the case's folder and leaves
# its exit code in the shell variable status.
equiv_run = (cd -P $(EQUIV_DIR)/$(1) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/eqcheck.out | sed 's/^.*Verdict/$(1): Verdict/'

# Only exit 0 is a proof. Exit 2 means no answer within the budget, which is a failure too.
define equiv_case
$(EQUIV_DIR)/$(1).pass: $(2) $(EQUIV_DIR)/ref/ref.v $(FLOW_BUILD)/synth.v tools/equiv.py
	@rm -f $$@
	@$$(call equiv_job,$(1),$(2))
	@$$(call equiv_run,$(1)); \
	test $$$$status -eq 0 || { echo "$(1): eqcheck exit $$$$status, see $(EQUIV_DIR)/$(1)/eqcheck.out"; exit 1; }
	@touch $$@
endef

$(eval $(call equiv_case,synth,$(FLOW_BUILD)/synth.v))
$(eval $(call equiv_case,placed,$(EQUIV_DIR)/placed.v))
$(eval $(call equiv_case,final,$(EQUIV_DIR)/final.v))

# BAD CASE
# The inverter on m_axis_tvalid in a copy of the synthesized netlist becomes a buffer. The
# checker must call that netlist not equivalent (exit 1), and a pass, no answer or a refusal
# all fail this target.
equiv-bad-case: $(EQUIV_DIR)/ref/ref.v $(FLOW_BUILD)/synth.v
	@$(call equiv_job,bad_case,$(FLOW_BUILD)/synth.v,--mutate m_axis_tvalid)
	@$(call equiv_run,bad_case); \
	case $$status in \
	    0) echo "bad_case: eqcheck passed the changed netlist"; exit 1 ;; \
	    1) echo "bad_case: eqcheck found the change, as it must" ;; \
	    *) echo "bad_case: eqcheck gave no verdict (exit $$status), see $(EQUIV_DIR)/bad_case/eqcheck.out"; exit 1 ;; \
	esac
