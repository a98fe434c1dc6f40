# Synthesis of one block alone

# The block's variables are those of synth.tcl (SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC and the rest).
# $(call run_synth_block,KEEPS,LOG), KEEPS is honour or ignore
run_synth_block = SYNTH_KEEPS=$(1) $(SYNTH_TOOL) tools/synth_block.tcl > $(2) 2>&1
