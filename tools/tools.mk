# Tool command lines

THREADS := 4

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr

# Synthesis of one level, by the script's reading of the stage's environment
# $(call run_synth,LOG)
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# One layout session, with the hooks that the stage scripts call
# $(call run_pnr,SCRIPT,LOG)
run_pnr = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# A picture of a DEF, drawn by OpenROAD without a display
# $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Equivalence check
include tools/equiv.mk

# Simulation of netlists and RTL
-include tools/sim.mk
