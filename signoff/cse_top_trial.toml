# Charge-spreading engine top, trial metal change: every metal-revision bit flipped on the routed top
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
design = "designs/cse_top.json"
patience = 3

# The base's netlist, and the changed layout
# The trial is judged by its frozen check alone. Its ID reads metal revision 14, so an equivalence with the base's
# netlist would differ in bits 3:0 of the ID register and in nothing else.
[files]
synth = "build/cse_top/synth.v"
def = "build/cse_top_trial/final.def"
gds = "build/cse_top_trial/final.gds"

# Every cell and fill cell of the base in its place, on its pins and outline, with V2 and every layer above unchanged
# The new wiring lies on M1 and M2 with its vias to M1, since each tie pair stands in the row of its reader.
[frozen]
start = "build/cse_top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the trial moves each metal-revision bit to the other tie cell of its pair and reroutes only those nets, on M1 and M2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
