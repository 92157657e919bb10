# TOP-LEVEL TESTBENCH
# The bench is built once by Verilator from the design's files, with the options sign-off uses, and runs
# once for each plusargs entry of design.json with the first clock's period added last. bench-sim repeats
# the runs in the simulator through tools/sim.mk. A run passes when its log has BENCH PASS and no failure.

VERILATOR ?= verilator
PYTHON ?= python3
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)

.PHONY: bench bench-sim bench-reset-hazard

# The sign-off command takes at most 12 runs, all from design.json. The runs beyond them are
# listed here, and make bench, make bench-sim and CI run them after those of design.json.
BENCH_EXTRA_RUNS := +test=reset_mid_transfer +case=tests/cases/s64_small +gaps=20 +stalls=20 +seed=13
export BENCH_EXTRA_RUNS

# File list and runs, from design.json and the extra runs
$(BENCH_BUILD)/sources.f $(BENCH_BUILD)/runs.txt: design.json mk/bench.mk
	mkdir -p $(BENCH_BUILD)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open("design.json")); bench = design["bench"]; \
		open(sys.argv[1], "w").write("\n".join(sys.argv[3:] + design["files"] + bench["files"]) + "\n"); \
		period = " +period_ns=%g" % design["clocks"][0]["period_ns"]; \
		runs = (bench.get("plusargs") or [""]) + [run for run in os.environ["BENCH_EXTRA_RUNS"].split(";") if run]; \
		open(sys.argv[2], "w").write("".join(run + period + "\n" for run in runs))' \
		$(BENCH_BUILD)/sources.f $(BENCH_BUILD)/runs.txt $(BENCH_MODELS)

$(BENCH_BUILD)/obj/bench: $(BENCH_BUILD)/sources.f $(wildcard rtl/*.sv tb/*.sv models/*.sv)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module $(BENCH_TOP) -f $< --Mdir $(@D) -o bench \
		> $(BENCH_BUILD)/build.log 2>&1 || { grep -A4 '%Error' $(BENCH_BUILD)/build.log | head -20; exit 1; }
	MAKEFLAGS= make -s -C $(@D) -f V$(BENCH_TOP).mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		>> $(BENCH_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# Each run's processor time is taken by the shell, because a failing run ends before the simulator's summary.
bench: $(BENCH_BUILD)/obj/bench $(BENCH_BUILD)/runs.txt
	@failed=0; number=0; total=0; TIMEFORMAT=%3U; \
	while read -r run; do \
		number=$$((number + 1)); log=$(BENCH_BUILD)/run$$number.log; \
		seconds=$$( { time $(BENCH_BUILD)/obj/bench +verilator+seed+1 $$run > $$log 2>&1; } 2>&1 ); \
		total=$$(echo "$$total $$seconds" | awk '{ print $$1 + $$2 }'); \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$verdict $$seconds s  $$run"; \
		test $$verdict = PASS || grep -m3 '^ERROR\|%Error' $$log; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$failed of $$number runs failed, $$total s of processor time"; test $$failed -eq 0

bench-sim: $(BENCH_BUILD)/sources.f $(BENCH_BUILD)/runs.txt
	@failed=0; number=0; \
	while read -r run; do \
		number=$$((number + 1)); echo "run $$number: $$run"; \
		if ( $(call sim_four_state,$(BENCH_TOP),$(BENCH_BUILD)/sim$$number.log,$$(cat $(BENCH_BUILD)/sources.f),,,$$run) ); \
		then :; else failed=$$((failed + 1)); fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$failed of $$number runs failed"; test $$failed -eq 0

# Bad case of the mid-transfer reset run: row cores that go on with their open transfer after the reset must make it
# fail, first at the core_rst_n pin and then, with the pin handled right, at SOFT_RESET. Each run must reach its reset
# before the first error, so a run that fails for another reason does not count.
bench-reset-hazard: $(BENCH_BUILD)/obj/bench $(BENCH_BUILD)/runs.txt
	@run=$$(grep -m1 -e '+test=reset_mid_transfer ' $(BENCH_BUILD)/runs.txt); \
	test -n "$$run" || { echo "design.json has no reset_mid_transfer run"; exit 1; }; \
	failed=0; \
	for keep in pin soft; do \
		if [ $$keep = pin ]; then option=+no_restart; reset=core_rst_n; else option=+no_restart=soft; reset=SOFT_RESET; fi; \
		log=$(BENCH_BUILD)/reset_hazard_$$keep.log; \
		$(BENCH_BUILD)/obj/bench +verilator+seed+1 $$run $$option > $$log 2>&1; \
		order=$$(awk -v note="^note: $$reset after header" '$$0 ~ note { reached = 1 } /^ERROR/ { print reached + 0; exit }' $$log); \
		if grep -q '^BENCH PASS$$' $$log || ! grep -q '^BENCH FAIL' $$log; then \
			echo "bad case $$option: the bench did not fail, see $$log"; failed=1; \
		elif [ "$$order" != 1 ]; then \
			echo "bad case $$option: the bench failed before $$reset hit a transfer, see $$log"; failed=1; \
		else \
			echo "bad case $$option: the bench failed, as it must"; grep -m1 "^note: $$reset" $$log; grep -m2 '^ERROR' $$log; \
		fi; \
	done; \
	test $$failed -eq 0
