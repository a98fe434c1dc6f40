Tile: scan enable after the clock tree
======================================

Run tile-A took the tile with its first netlist (9,311 registers) through the clock tree. Setup
failed at -28.3 ps with a TNS of -7.9 ns, and every failing path started at ``scan_en``. The two
clock gates' clock pins sit about 150 ps ahead of the registers in the tree, and the test-enable
setup of the ICG is 60 to 90 ps, which left about 30 ps from the port to the gate. A rebuilt
``scan_en`` tree and gates moved next to the port were both worse (-37 to -40 ps) and were taken
back.

Run tile-B gave the enable two cycles in functional mode and routed clean at +13.8 ps. A
multicycle inside one clock needs a proof, and none exists for a test protocol, so the
constraints were changed again: the functional mode is defined with ``scan_en`` = 0 and the shift
mode with ``scan_en`` = 1, so each sign-off mode holds the enable by case analysis and no path
starts from it. The layout flow alone leaves the enable free, with the old two-cycle bound, so
that shift paths between chain neighbours still get hold repair.

======  ==========  =========  ==============================================
run     WNS (ps)    TNS (ns)   scan_en in functional mode
======  ==========  =========  ==============================================
tile-A  -28.3       -7.9       one cycle
tile-B  +13.8       0          two cycles (flow only since then)
======  ==========  =========  ==============================================
