# TOP-LEVEL TESTBENCH
# The bench is built by Verilator from the files and defines of one design file, with the options sign-off uses,
# and runs once for each plusargs entry of that file with the first clock's period added last. DESIGN picks the
# level (design.json for 16 lanes, designs/ilf_l8.json, designs/ilf_l4.json), and each level builds in a folder of
# its own. bench-sim repeats the runs in the simulator through tools/sim.mk. A run passes when its log has BENCH PASS
# and no failure.

VERILATOR ?= verilator
PYTHON ?= python3
DESIGN ?= $(or $(DESIGN_JSON),design.json)
BENCH_LEVEL := $(if $(filter design.json,$(DESIGN)),ilf,$(basename $(notdir $(DESIGN))))
BENCH_BUILD ?= build/bench$(if $(filter ilf,$(BENCH_LEVEL)),,_$(BENCH_LEVEL))
BENCH_JOBS ?= 4
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])' 2>/dev/null)
BENCH_LANES := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)")).get("defines", {}).get("ILF_LANES", 16))' 2>/dev/null)

.PHONY: bench bench-sim bench-reset-hazard bench-phase bench-phase-bad-case

# The sign-off command takes at most 12 runs, all from the design file. The runs beyond them are listed here for each
# level, and make bench, make bench-sim and CI run them after those of the design file. Below 16 lanes the soft reset
# sweep aims its resets at every phase of a step. The START and event runs go once at each hclk, 400 and 262.5 MHz.
BENCH_MID_TRANSFER_RUN := +test=reset_mid_transfer +case=tests/cases/s64_small +gaps=20 +stalls=20 +seed=13
BENCH_SWEEP_RUN := +test=soft_reset_sweep +case=tests/cases/s64_small +gaps=10 +stalls=20 +seed=14
BENCH_START_RUN := +test=start_near_reset +case=tests/cases/s32_partial +lag=1 +seed=15
BENCH_START_SLOW_RUN := +test=start_near_reset +case=tests/cases/s32_partial +lag=1 +hclk_ns=3.8095 +seed=16
BENCH_EVENT_RUN := +test=event_near_reset +case=tests/cases/s32_partial +lag=1 +seed=17
BENCH_EVENT_SLOW_RUN := +test=event_near_reset +case=tests/cases/s32_partial +lag=1 +hclk_ns=3.8095 +seed=18
BENCH_NEAR_RESET_RUNS := $(BENCH_START_RUN);$(BENCH_START_SLOW_RUN);$(BENCH_EVENT_RUN);$(BENCH_EVENT_SLOW_RUN)
BENCH_EXTRA_RUNS.ilf := $(BENCH_MID_TRANSFER_RUN);$(BENCH_NEAR_RESET_RUNS)
BENCH_EXTRA_RUNS.ilf_eco1 := $(BENCH_MID_TRANSFER_RUN);$(BENCH_NEAR_RESET_RUNS)
BENCH_EXTRA_RUNS.ilf_l8 := $(BENCH_MID_TRANSFER_RUN);$(BENCH_SWEEP_RUN);$(BENCH_NEAR_RESET_RUNS)
BENCH_EXTRA_RUNS.ilf_l4 := $(BENCH_MID_TRANSFER_RUN);$(BENCH_SWEEP_RUN);$(BENCH_NEAR_RESET_RUNS)
BENCH_EXTRA_RUNS := $(BENCH_EXTRA_RUNS.$(BENCH_LEVEL))
export BENCH_EXTRA_RUNS

# File list with the design's defines, and the runs, from the design file and the extra runs
$(BENCH_BUILD)/sources.f $(BENCH_BUILD)/runs.txt: $(DESIGN) mk/bench.mk
	mkdir -p $(BENCH_BUILD)
	$(PYTHON) -c 'import json, os, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
		defines = {**design.get("defines", {}), **bench.get("defines", {})}; \
		options = ["+define+%s=%s" % item for item in defines.items()]; \
		open(sys.argv[2], "w").write("\n".join(options + sys.argv[4:] + design["files"] + bench["files"]) + "\n"); \
		period = " +period_ns=%g" % design["clocks"][0]["period_ns"]; \
		runs = (bench.get("plusargs") or [""]) + [run for run in os.environ["BENCH_EXTRA_RUNS"].split(";") if run]; \
		open(sys.argv[3], "w").write("".join(run + period + "\n" for run in runs))' \
		$(DESIGN) $(BENCH_BUILD)/sources.f $(BENCH_BUILD)/runs.txt $(BENCH_MODELS)

# $(call bench_build,FOLDER,TOP,EXTRA_FILES)
bench_build = $(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module $(2) -f $(BENCH_BUILD)/sources.f $(3) \
		--Mdir $(1)/obj -o bench > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -20; exit 1; }; \
	MAKEFLAGS= make -s -C $(1)/obj -f V$(2).mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		>> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

$(BENCH_BUILD)/obj/bench: $(BENCH_BUILD)/sources.f $(wildcard rtl/*.sv tb/*.sv models/*.sv)
	$(call bench_build,$(BENCH_BUILD),$(BENCH_TOP),)

# Each run's processor time is taken by the shell, because a failing run ends before the simulator's summary.
bench: $(BENCH_BUILD)/obj/bench $(BENCH_BUILD)/runs.txt
	@$(if $(filter ilf,$(BENCH_LEVEL)),,echo "level $(BENCH_LEVEL), $(BENCH_LANES) lanes, runs of $(DESIGN) and the extra runs";) \
	failed=0; number=0; total=0; TIMEFORMAT=%3U; \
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
	test -n "$$run" || { echo "$(DESIGN) has no reset_mid_transfer run"; exit 1; }; \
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

# PHASE BENCH
# ilf_phase_tb wraps the bench and reads the step phase and the reset inside the block, which the bench itself may
# not do. It runs the level's runs that reset the core domain, fails a run in which a port accepts a transfer while
# the domain is in reset, and reports the phase in which every soft reset starts. A sweep run also fails when a
# phase was never hit. At 16 lanes a step is one cycle, so there is no phase to sweep.
BENCH_PHASE_BUILD := $(BENCH_BUILD)/phase
BENCH_PHASE_TESTS := soft_reset_sweep core_reset reset_min reset_mid_transfer

$(BENCH_PHASE_BUILD)/obj/bench: $(BENCH_BUILD)/sources.f $(wildcard rtl/*.sv tb/*.sv models/*.sv)
	@test "$(BENCH_LANES)" != 16 || { echo "$(DESIGN) has 16 lanes, so a step has one phase and the phase bench does not apply"; exit 1; }
	mkdir -p $(BENCH_PHASE_BUILD)
	$(call bench_build,$(BENCH_PHASE_BUILD),ilf_phase_tb,tb/ilf_phase_tb.sv)

# $(call bench_phase_run,LOG,PLUSARGS)
bench_phase_run = $(BENCH_PHASE_BUILD)/obj/bench +verilator+seed+1 $(2) > $(1) 2>&1

bench-phase: $(BENCH_PHASE_BUILD)/obj/bench $(BENCH_BUILD)/runs.txt
	@failed=0; number=0; \
	while read -r run; do \
		number=$$((number + 1)); log=$(BENCH_PHASE_BUILD)/run$$number.log; \
		$(call bench_phase_run,$$log,$$run); \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=PASS; \
		else verdict=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$verdict  $$run"; \
		grep '^phase' $$log; \
		test $$verdict = PASS || grep -m3 '^ERROR\|%Error' $$log; \
	done < <(grep $(BENCH_PHASE_TESTS:%=-e '+test=% ') $(BENCH_BUILD)/runs.txt); \
	grep -q -e '+test=soft_reset_sweep ' $(BENCH_BUILD)/runs.txt || { echo "$(DESIGN) has no soft_reset_sweep run"; exit 1; }; \
	echo "$$failed of $$number runs failed in the phase bench"; test $$failed -eq 0

# Bad case of the sweep: one round that leaves out offset 1 must miss one phase, and the coverage check must then
# fail the run with that miss as its only error.
bench-phase-bad-case: $(BENCH_PHASE_BUILD)/obj/bench $(BENCH_BUILD)/runs.txt
	@run=$$(grep -m1 -e '+test=soft_reset_sweep ' $(BENCH_BUILD)/runs.txt); \
	test -n "$$run" || { echo "$(DESIGN) has no soft_reset_sweep run"; exit 1; }; \
	log=$(BENCH_PHASE_BUILD)/sweep_skip.log; \
	$(call bench_phase_run,$$log,$$run +rounds=1 +sweep_skip=1); \
	grep '^phase' $$log; \
	if grep -q '^BENCH PASS$$' $$log || ! grep -q '^BENCH FAIL' $$log; then \
		echo "bad case +sweep_skip=1: the phase bench did not fail, see $$log"; exit 1; \
	elif [ "$$(grep -c '^ERROR' $$log)" != 1 ] || ! grep -q '^ERROR.*step phase [0-9]* was never hit' $$log; then \
		echo "bad case +sweep_skip=1: the phase bench failed for another reason, see $$log"; grep -m3 '^ERROR' $$log; exit 1; \
	else \
		echo "bad case +sweep_skip=1: the phase bench failed, as it must"; grep '^ERROR' $$log; \
	fi

# ROW CHANGE AT EVERY SLOT
# Each row core offers its next header 16 steps after its last block beat (16 cycles at 16 lanes), so the draining
# port never keeps its grant and the pick changes rows at every slot. At 4 lanes a wait of 16 cycles is shorter
# than a row change, and the draining port would take its own next transfer again. The run judges the cycles a slot
# between the last beats of slots (4, 0) and (12, 29) against 260 x 16 / LANES, with the level's row in
# signoff/pending (make check, own rows of the pending list). The bad case runs it against a copy of the list with
# that row taken out, or put in where the figure is met, and must see the run fail for that reason alone.
BENCH_ROW_CHANGE_RUN = +test=row_change +case=tests/cases/sustained_1080p +header_wait=$(shell expr 256 / $(BENCH_LANES)) \
	+seed=15
BENCH_ROW_CHANGE_KEY := $(BENCH_LEVEL)_row_change_ctu_cycles
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print("%g" % json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: bench-row-change bench-row-change-bad-case

bench-row-change: $(BENCH_BUILD)/obj/bench
	@log=$(BENCH_BUILD)/row_change.log; TIMEFORMAT=%3U; \
	seconds=$$( { time $(BENCH_BUILD)/obj/bench +verilator+seed+1 $(BENCH_ROW_CHANGE_RUN) +period_ns=$(BENCH_PERIOD) \
		$(call pending_args,$(BENCH_ROW_CHANGE_KEY)) > $$log 2>&1; } 2>&1 ); \
	grep '^FIGURE row_change\|^row_change' $$log; \
	if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
		echo "PASS $$seconds s  level $(BENCH_LEVEL), $(BENCH_LANES) lanes, $(BENCH_ROW_CHANGE_RUN)"; \
	else \
		grep -m3 '^ERROR\|%Error' $$log; echo "FAIL $$seconds s  level $(BENCH_LEVEL), see $$log"; exit 1; \
	fi

bench-row-change-bad-case: $(BENCH_BUILD)/obj/bench
	@copy=$(BENCH_BUILD)/pending_flipped; log=$(BENCH_BUILD)/row_change_bad.log; \
	change="$(call pending_flipped,$(BENCH_ROW_CHANGE_KEY))"; \
	$(call pending_flip,$(BENCH_ROW_CHANGE_KEY),$$copy); \
	$(BENCH_BUILD)/obj/bench +verilator+seed+1 $(BENCH_ROW_CHANGE_RUN) +period_ns=$(BENCH_PERIOD) \
		$(call pending_args,$(BENCH_ROW_CHANGE_KEY),$$copy) > $$log 2>&1; \
	if grep -q '^BENCH PASS$$' $$log || ! grep -q '^BENCH FAIL' $$log; then \
		echo "bad case: the row-change run passed with its row $$change the pending list, see $$log"; exit 1; \
	elif [ "$$(grep -c '^ERROR' $$log)" != 1 ] || ! grep -qE '^ERROR.* row $(BENCH_ROW_CHANGE_KEY)( |$$)' $$log; then \
		echo "bad case: the row-change run failed for another reason, see $$log"; grep -m3 '^ERROR' $$log; exit 1; \
	else \
		echo "bad case: the row-change run fails with its row $$change the pending list, as it must"; \
		grep '^ERROR' $$log; \
	fi

# UNIT BENCH OF THE REGISTER BLOCK
# ahb_regs with a model of synchronizer resolution bound into every sync_2ff. It pulses hresetn alone with
# CTRL.enable set and lets core-side capture flops resolve one edge late, and fails when the core's enable drops.
REGS_UNIT_BUILD := $(BENCH_BUILD)/regs_unit
REGS_UNIT_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/handshake_cdc.sv rtl/ahb_regs.sv models/AND2x2_ASAP7_75t_R.sv \
	tb/unit/ahb_regs_cdc_tb.sv

.PHONY: bench-regs-unit

$(REGS_UNIT_BUILD)/Vahb_regs_cdc_tb: $(REGS_UNIT_FILES)
	mkdir -p $(REGS_UNIT_BUILD)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
		--top-module ahb_regs_cdc_tb --Mdir $(REGS_UNIT_BUILD) $(REGS_UNIT_FILES) > $(REGS_UNIT_BUILD)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(REGS_UNIT_BUILD)/build.log | head -20; exit 1; }

bench-regs-unit: $(REGS_UNIT_BUILD)/Vahb_regs_cdc_tb
	@$(REGS_UNIT_BUILD)/Vahb_regs_cdc_tb +verilator+seed+1 > $(REGS_UNIT_BUILD)/run.log 2>&1; \
	grep -m3 '^ERROR' $(REGS_UNIT_BUILD)/run.log; grep -v '^ERROR\|^-\|^core-side' $(REGS_UNIT_BUILD)/run.log | tail -2; \
	grep -q '^BENCH PASS$$' $(REGS_UNIT_BUILD)/run.log && ! grep -q 'BENCH FAIL\|%Error' $(REGS_UNIT_BUILD)/run.log
