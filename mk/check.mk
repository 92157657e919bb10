# CI entry point and sign-off runs. Each partial run gets its own folder,
# because a run empties the folder it writes to.

SIGNOFF_JOBS ?= 8
CHECK_FUNCTION ?= lock,design,bench,coverage,mutants
CHECK_ROUTED ?= placement,macros,grid,routing,frozen,structure,crossings,slack,electrical

.PHONY: check check-function check-layout check-early check-routed check-equiv check-own signoff

check: check-function check-layout check-early check-routed check-equiv check-own

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CHECK_FUNCTION) --out build/signoff/function

# The flow at full size through detailed routing, the ECO, the GDS and the hand-off views
check-layout: gds handoff

check-early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/placed.def --out build/signoff/early

# Illegal macros, unconnected supplies, unrouted nets, router DRC, crossings and slack on the
# routed layout. Unconstrained endpoints and constraints that match nothing are found by the
# early run on the placed DEF, with the same constraints: on the routed netlist that audit
# takes about two hours. Misses listed in signoff/pending leave a run open, others fail it.
check-routed: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CHECK_ROUTED) --out build/signoff/routed

check-equiv: equiv-synth equiv-final equiv-bad-case

# The whole run, on a layout built from this checkout, and then the project's own checks
signoff: gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)
	$(MAKE) check-own
