SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
PNR_SETTINGS ?= tools/pnr_settings.tcl
export PNR_SETTINGS
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM = poppy sim
EQUIV = eqcheck --config

# $(call synthesize,OUT_DIR,SDC,SOURCES,DEFINES)
# gatesyn reports an SDC line that it cannot run as warning SDC-002 and goes on, so such a
# line fails the step here: the constraints stop on purpose where sign-off's helper is missing.
# DEFINES (NAME=VALUE words) reach read_rtl through RTL_DEFINES.
synthesize = RTL_DEFINES='$(4)' $(SYNTH) $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
	if grep -q 'SDC-002' $(1)/synth.log; then grep 'SDC-002' $(1)/synth.log | head -5; \
	echo "synthesis: a constraint line did not run"; exit 1; fi

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# $(call simulate,FILES,TOP,PARAMETERS,PLUSARGS)
simulate = $(SIM) $(1) --top $(2) $(foreach parameter,$(3),-G $(parameter)) --seed 1 $(4)

# $(call spare_logic,OUT_NETLIST,TOP,KINDS,SOURCES)
# New logic of a metal-only change, mapped onto the gate kinds of the spare clusters
spare_logic = gatesyn tools/spare_logic.tcl $(1) $(2) '$(3)' $(4) > $(1:.v=.log) 2>&1 || { tail -20 $(1:.v=.log); exit 1; }
