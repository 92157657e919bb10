# FILTER KERNEL UNIT TESTS
PYTHON ?= python3
VERILATOR ?= verilator
KERNEL_BUILD ?= build/kernel
KERNEL_VECTORS := tests/cases/kernels
KERNEL_SEED ?= 1

kernel_benches := luma_edge_filter chroma_edge_filter sao_lane
luma_edge_filter.stages := 0 1 2 3
chroma_edge_filter.stages := 0 1 2
sao_lane.stages := 0 1

kernel_vector_files := $(kernel_benches:%=$(KERNEL_VECTORS)/%.hex)

.PHONY: kernel-test kernel-lint kernel-vectors kernel-vectors-check

kernel-test: kernel-lint

kernel-lint:
	for bench in $(kernel_benches); do \
		$(VERILATOR) --lint-only -Wall rtl/$$bench.sv || exit 1; \
		yosys -q -p "read_slang rtl/$$bench.sv; hierarchy -top $$bench" || exit 1; \
	done

kernel-vectors: $(kernel_vector_files)

$(kernel_vector_files) &: tb/unit/gen_kernel_vectors.py model/hevc_loopfilter.py
	$(PYTHON) tb/unit/gen_kernel_vectors.py --out $(KERNEL_VECTORS)

# Regenerates into the build folder and compares with the committed files
kernel-vectors-check:
	rm -rf $(KERNEL_BUILD)/vectors
	$(PYTHON) tb/unit/gen_kernel_vectors.py --out $(KERNEL_BUILD)/vectors
	diff -rq $(KERNEL_VECTORS) $(KERNEL_BUILD)/vectors

# $(call kernel_bench,BENCH,STAGES)
# Each bench runs at every STAGES value in Verilator and in the simulator, which
# tools/tools.mk starts through simulate. A run passes only when its log holds the
# pass line, so a run that stops early or never starts fails.
define kernel_bench
kernel-test: kernel-$(1)-s$(2)-verilator kernel-$(1)-s$(2)-sim

.PHONY: kernel-$(1)-s$(2)-verilator kernel-$(1)-s$(2)-sim

$(KERNEL_BUILD)/$(1)_s$(2)/V$(1)_tb: rtl/$(1).sv tb/unit/$(1)_tb.sv
	mkdir -p $(KERNEL_BUILD)
	$(VERILATOR) --binary --timing -j 4 -GSTAGES=$(2) --top-module $(1)_tb -Mdir $(KERNEL_BUILD)/$(1)_s$(2) \
		rtl/$(1).sv tb/unit/$(1)_tb.sv > $(KERNEL_BUILD)/$(1)_s$(2).build.log 2>&1 \
		|| { tail -20 $(KERNEL_BUILD)/$(1)_s$(2).build.log; exit 1; }

kernel-$(1)-s$(2)-verilator: $(KERNEL_BUILD)/$(1)_s$(2)/V$(1)_tb $(KERNEL_VECTORS)/$(1).hex
	$(KERNEL_BUILD)/$(1)_s$(2)/V$(1)_tb +verilator+seed+$(KERNEL_SEED) +vectors=$(KERNEL_VECTORS)/$(1).hex \
		> $(KERNEL_BUILD)/$(1)_s$(2).verilator.log 2>&1 || true
	grep -q "vectors passed" $(KERNEL_BUILD)/$(1)_s$(2).verilator.log \
		|| { tail -20 $(KERNEL_BUILD)/$(1)_s$(2).verilator.log; exit 1; }

kernel-$(1)-s$(2)-sim: rtl/$(1).sv tb/unit/$(1)_tb.sv $(KERNEL_VECTORS)/$(1).hex
	mkdir -p $(KERNEL_BUILD)
	$(call simulate,rtl/$(1).sv tb/unit/$(1)_tb.sv,$(1)_tb,STAGES=$(2),+vectors=$(KERNEL_VECTORS)/$(1).hex) \
		> $(KERNEL_BUILD)/$(1)_s$(2).sim.log 2>&1 || true
	grep -q "vectors passed" $(KERNEL_BUILD)/$(1)_s$(2).sim.log \
		|| { tail -20 $(KERNEL_BUILD)/$(1)_s$(2).sim.log; exit 1; }
endef

$(foreach bench,$(kernel_benches),$(foreach stages,$($(bench).stages),$(eval $(call kernel_bench,$(bench),$(stages)))))
