# FOUR-STATE RUNS
# Registers, memories and the cells' tables start unknown, which is the simulator's default.
# The kit's cell models run without their specify blocks, whose timing checks would turn the
# zero-delay edges of a netlist into unknowns.
SIM_THREADS ?= 4
SIM_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify

# $(call sim_four_state,TOP,LOG,FILES,DEFINES,INCLUDE_DIRS,PLUSARGS)
# A run passes on exit 0 with the bench's pass line in its log. The log's summary lines are printed.
sim_four_state = $(SIM_FOUR_STATE) --top $(1) $(addprefix -D ,$(4)) $(addprefix +incdir+,$(5)) $(3) $(6) \
	> $(2) 2>&1; status=$$?; \
	grep -h '^[A-Z][A-Z]* ' $(2) | head -40; \
	test $$status -eq 0 && grep -q '^[A-Z]* PASS' $(2) || { grep -i 'error' $(2) | grep -v '^[A-Z][A-Z]* ' | head -4; echo "FAIL: see $(2)"; exit 1; }
