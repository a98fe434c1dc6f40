# Charge-spreading engine top, metal revision 2: a change in metal on release 1.4's routed top
include = ["signoff/cse_top.limits.toml", "signoff/cse_top.common.toml"]
design = "build/cse_top_m2/design.json"
patience = 3

# The netlist of the patched RTL, and the changed layout
[files]
synth = "build/cse_top_m2/synth.v"
def = "build/cse_top_m2/final.def"
gds = "build/cse_top_m2/final.gds"

# Every cell and fill cell of the base in its place, on its pins and outline, with the layers above M5 unchanged
# The new wiring lies on M1 to M3, and the wiring that it replaces reached M4 and M5.
[frozen]
start = "build/cse_top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "metal revision 2 connects spare cells and tie cells and reroutes only the nets that it changes, on M1 to M3"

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
