# Every input's last hold cell taken off the routed top, for the record

# Each input that keeps a hold cell behind its port buffer loses the one whose removal leaves it the most hold, all
# at once, by the ECO stage's own second round with a window wide enough for every input. The round routes the
# merged nets again, times the layout as the ECO stage does, in an OpenROAD session for each mode and corner, and
# writes each input's predicted and measured hold without its cell to its report; it then puts the cells back.
# Nothing is saved. Run it in the layout tool (run_pnr of tools/tools.mk) from the top of the repository, with the
# variables of the top's ECO stage, STAGE=hold_removal and IN_STAGE=eco, in a build folder of its own, since it
# writes its layouts and logs there; the table is reports/hold_removal.hold_removal.rpt.

# Read a part of a flow script: the text before the line that starts with marker, or, with drop, the text
# without the lines that start with it
proc flow_part {file marker {drop 0}} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$marker" $text]} {
    error "no line starting '$marker' in $file"
  }
  if {$drop} {
    return [regsub -all -line "^$marker.*\$" $text {}]
  }
  return [string range $text 0 [lindex [regexp -inline -indices -line "^$marker" $text] 0 0]-1]
}

# The ECO stage's opening, then its trim procedures without their two rounds
eval [flow_part flow/cse_top/eco.tcl {# Buffer every port}]
eval [flow_part flow/cse_top/port_hold_trim.tcl {(trim_input_hold|probe_input_hold) } 1]

# Try the last cell of every input, and put each back
probe_input_hold $block 1000.0 1 hold_removal
