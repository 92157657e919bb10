# CI entry point and sign-off runs. Each partial run gets its own folder,
# because a run empties the folder it writes to.

SIGNOFF_JOBS ?= 8
CHECK_FUNCTION ?= lock,design,bench,mutants

.PHONY: check check-function check-flow check-early check-own signoff

check: check-function check-flow check-early check-own

check-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CHECK_FUNCTION) --out build/signoff/function

check-flow: place

check-early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/placed.def --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)
