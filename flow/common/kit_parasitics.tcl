# Parasitics of the kit's extraction

# Extract a routed DEF with the kit's rules
# OpenROAD extracts, because the router's own extraction reads the clock trunks lighter than the kit's rules with
# the kit's via resistance do (runs/flow_margins.rst).
proc kit_extract {def spef} {
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -exit flow/common/kit_extract.tcl \
    > [file rootname $spef].extract.log 2>@1
}

# Extract a routed DEF and time it in this session
# The constraints are read again on these wires, so that the port reference register is chosen on them, and the
# parasitics once more, since a load set by the constraints is timed only once they are read again.
proc read_kit_parasitics {def spef} {
  kit_extract $def $spef
  read_spef $spef
  log_begin [file rootname $spef].sdc.log
  read_sdc $::env(SDC)
  log_end
  read_spef $spef
}
