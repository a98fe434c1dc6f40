# Synthesis of one block alone

# Pass over keep attributes on request
# A netlist built so shows what synthesis does to kept cells without them, as a bad input
# for the checks that look for such cells.
if {[info exists ::env(SYNTH_KEEPS)] && $::env(SYNTH_KEEPS) eq "ignore"} {
  set_design_rules -ignore_keeps
}

source [file join [file dirname [info script]] synth.tcl]
