# CI entry point and sign-off runs. Each partial run gets its own folder,
# because a run empties the folder it writes to. The folders of levels other than ilf
# carry the level's name.

SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
CHECK_FUNCTION ?= lock,design,bench,coverage,mutants
CHECK_ROUTED ?= placement,macros,grid,routing,frozen,structure,crossings,slack,electrical

# make check runs its parts side by side: the function checks beside the layout flow, the
# early run beside routing, and the routed, equivalence and own checks beside each other.
# The thread counts keep the busiest stretch (the flow with the function checks, or the
# routed run with the equivalence and netlist simulations) near 15 cores.
CHECK_PARTS ?= 4
CHECK_FUNCTION_JOBS ?= 4
CHECK_EARLY_JOBS ?= 3
CHECK_ROUTED_JOBS ?= 8

# OWN ROWS OF THE PENDING LIST
# Two of our checks judge requirements that the design misses at some levels (Design plan, sections Throughput and
# Fixed latencies). Each passes on a miss only while signoff/pending lists it under the check's key for the level,
# a key without a colon, and fails on a listed row once its figure is met. make gives the bench the key, and
# +pending_listed when the row is there.
PENDING ?= signoff/pending

# $(call pending_args,KEY[,FILE])
pending_args = +pending_key=$(1) $$(grep -qs '^$(1)  ' $(or $(2),$(PENDING)) && echo +pending_listed)

# $(call pending_flip,KEY,COPY) writes the list with the row of KEY taken out, or put in where it is missing.
pending_flip = { grep -v '^$(1)  ' $(PENDING) 2>/dev/null; grep -qs '^$(1)  ' $(PENDING) || \
	echo '$(1)  bad case of the pending list'; } > $(2)
pending_flipped = $$(grep -qs '^$(1)  ' $(PENDING) && echo taken out of || echo put into)

.PHONY: check check-parts check-function check-lanes check-layout check-early check-routed check-equiv check-own \
        check-bad-cases check-eco signoff signoff-run signoff-l8 signoff-l4 signoff-build constraints-bad-case lanes-bad-case

check:
	$(MAKE) -j $(CHECK_PARTS) --output-sync=target --no-print-directory check-parts

check-parts: check-function check-lanes check-layout check-early check-routed check-equiv check-own check-bad-cases check-eco \
             bench-regs-unit

# make bench also runs the bench runs that do not fit the sign-off command's list, and the row-change run is one
# more of them with its own target.
check-bad-cases: bench constraints-bad-case lanes-bad-case bench-reset-hazard port-order-check port-order-bad-case \
                 port-order-same port-order-same-bad-case lef-pins-check lef-pins-bad-case bench-row-change \
                 bench-row-change-bad-case

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_FUNCTION_JOBS) --only $(CHECK_FUNCTION) --out build/signoff/function$(LEVEL_SUFFIX)

# The 8- and 4-lane levels share the RTL and the bench. CI runs their design and bench checks,
# and the bench's own runs at each (the mid-transfer reset and the phase sweep with its bad case,
# the row-change run), and the latency bench on the RTL, since neither level is laid out in CI.
LANE_LEVELS := ilf_l8 ilf_l4
CHECK_LANES_JOBS ?= 2

check-lanes: $(LANE_LEVELS:%=check-lanes-%)

check-lanes-%:
	signoff run signoff/$*.toml -j $(CHECK_LANES_JOBS) --only design,bench --out build/signoff/function_$*
	$(MAKE) --no-print-directory LEVEL=$* bench bench-reset-hazard bench-phase bench-phase-bad-case \
	    bench-row-change bench-row-change-bad-case latency-rtl latency-pending-bad-case

# The flow at full size through detailed routing, the ECO, the GDS and the hand-off views
check-layout: gds handoff

check-early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_EARLY_JOBS) --early $(FLOW_BUILD)/placed.def --out build/signoff/early$(LEVEL_SUFFIX)

# Illegal macros, unconnected supplies, unrouted nets, router DRC, crossings and slack on the
# routed layout. Unconstrained endpoints and constraints that match nothing are found by the
# early run on the placed DEF, with the same constraints: on the routed netlist that audit
# takes about two hours. Misses listed in signoff/pending leave a run open, others fail it.
check-routed: signoff-build $(FLOW_BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_ROUTED_JOBS) --only $(CHECK_ROUTED) --out build/signoff/routed$(LEVEL_SUFFIX)

check-equiv: equiv-synth equiv-final equiv-bad-case

# THE METAL-ONLY CHANGE IN CI
# The patched sources' design and bench checks, the change made on the base that this make lays
# out, its equivalence proof, and the checks that need no routed sign-off run. The routed
# sign-off run of the change is part of make signoff.
CHECK_ECO_JOBS ?= 4

check-eco: $(FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory LEVEL=$(ECO_LEVEL) FLOW_BUILD=$(ECO_BUILD) eco-source eco-change equiv-final
	signoff run signoff/$(ECO_LEVEL).toml -j $(CHECK_ECO_JOBS) --only lock,design,bench,frozen,structure,crossings \
	    --out build/signoff/eco_$(ECO_LEVEL)

# WHOLE RUNS
# make signoff lays out every level from this checkout, ilf and ilf_l8 side by side and then the
# change on ilf, and runs the whole sign-off of each with its own checks. The whole runs go one
# at a time, because each takes up to 36 GB of the machine's 47. ilf_l4 has no layout, so its run
# names the function checks that it has, and gatesim, which needs a netlist of the level, is not
# run there. A release run is make signoff SIGNOFF_ARGS=--release.
SIGNOFF_LEVELS := ilf $(ECO_LEVEL) ilf_l8

signoff:
	$(MAKE) -j 2 --output-sync=target signoff-layout-ilf signoff-layout-ilf_l8
	$(MAKE) signoff-layout-$(ECO_LEVEL)
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) signoff-level-$(level) && ) true
	$(MAKE) signoff-l4

signoff-layout-%:
	$(MAKE) --no-print-directory LEVEL=$* FLOW_BUILD=build/$* gds handoff

signoff-level-%:
	$(MAKE) --no-print-directory LEVEL=$* FLOW_BUILD=build/$* signoff-run
	$(MAKE) --no-print-directory LEVEL=$* FLOW_BUILD=build/$* check-own

signoff-run: signoff-build gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL)

signoff-l8:
	$(MAKE) signoff-layout-ilf_l8 signoff-level-ilf_l8

signoff-l4:
	signoff run signoff/ilf_l4.toml -j $(SIGNOFF_JOBS) --only design,bench,coverage,mutants --out build/signoff/ilf_l4

# The configurations read the layout from build/LEVEL, so a run on a build elsewhere would
# judge another layout. This stops before the flow starts.
signoff-build:
	@test "$(FLOW_BUILD)" = build/$(LEVEL) || \
	    { echo "$(SIGNOFF_CONFIG) reads build/$(LEVEL), not FLOW_BUILD=$(FLOW_BUILD)"; exit 1; }

# BAD CASES OF THE SOURCES
# Without sign-off's SDC helper the port budgets would count from the clock's edge, so the
# constraints stop synthesis and the timer instead. Both are run here with the helper missing.
BAD_HELPER := /nonexistent/sdc.tcl

constraints-bad-case:
	@rm -rf build/constraints_bad
	@mkdir -p build/constraints_bad
	@if ( export SDC_HELPER=$(BAD_HELPER); $(call synthesize,build/constraints_bad,$(SDC),$(RTL_FILES),$(RTL_DEFINES)) ) \
		> build/constraints_bad/synthesis.out 2>&1; then \
		echo "bad case: synthesis ran without the SDC helper"; exit 1; fi
	@grep -q 'helper $(BAD_HELPER) is missing' build/constraints_bad/synth.log || \
		{ echo "bad case: synthesis failed for another reason"; tail -5 build/constraints_bad/synthesis.out; exit 1; }
	@echo "bad case: synthesis stops without the SDC helper, as it must"
	@echo 'read_sdc $(SDC)' > build/constraints_bad/read_constraints.tcl
	@if SDC_HELPER=$(BAD_HELPER) $(PNR) build/constraints_bad/read_constraints.tcl > build/constraints_bad/timer.log 2>&1; then \
		echo "bad case: the timer read the constraints without the SDC helper"; exit 1; fi
	@grep -q 'helper $(BAD_HELPER) is missing' build/constraints_bad/timer.log || \
		{ echo "bad case: the timer failed for another reason"; tail -5 build/constraints_bad/timer.log; exit 1; }
	@echo "bad case: the timer stops without the SDC helper, as it must"

# LANES is 16, 8 or 4. The accepted values must elaborate through the define that the levels use,
# and values between or beyond them must stop elaboration with the message that names 4, 8 and 16.
lanes-bad-case:
	@mkdir -p build/lanes_bad
	@for lanes in 16 8 4 12 2; do \
		log=build/lanes_bad/lanes_$$lanes.log; \
		yosys -p "read_slang -DILF_LANES=$$lanes --top $(TOP) models/*.sv $(RTL_FILES)" > $$log 2>&1; status=$$?; \
		case $$lanes in \
		16|8|4) test $$status -eq 0 || { echo "LANES = $$lanes did not elaborate, see $$log"; exit 1; }; \
			echo "LANES = $$lanes elaborates";; \
		*) test $$status -ne 0 || { echo "bad case: LANES = $$lanes elaborated"; exit 1; }; \
			grep -q "LANES = $$lanes is not accepted, use 4, 8 or 16" $$log || \
				{ echo "bad case: LANES = $$lanes failed for another reason, see $$log"; exit 1; }; \
			echo "bad case: LANES = $$lanes stops elaboration, as it must";; \
		esac; \
	done
