Tile: clock buffers and port buffers
====================================

Run tile-1 (8,591 registers after the multiplier registers that could only hold constants were
removed) routed at +3.3 ps. Left to itself, the tree builder chose RVT buffers, and insertion
delay reached about 315 ps. The tree is now built from SLVT buffers with ``-max_skew 20`` and
clock wires priced as M5, which brought insertion to about 225 ps and skew to about 10 ps.

Run tile-2 (8,273 registers) routed at +17.9 ps with fast-corner hold at +8.1 ps. The sign-off
command's slack check passed on it (+23.0 ps setup, +6.4 ps hold), but its electrical check failed
544 ports that had no buffer. Placement now buffers every port.

Run tile-3 (8,261 registers) is the present tile: 0 router violations, 0 wiring faults, setup
+11.6 ps and fast hold +9.2 ps after extraction, and every scripted register inside its column.
The sign-off command's slack, electrical, clocks, routing and placement checks passed on it; its
sdc check failed on two gaps of the tile's configuration (no port budget for ``core_rst_n``, and
none in the shift mode). drc, lvs, grid, power and ir were not run.

======  =========  =========  ==============  ===========  ====================
run     setup      fast hold  insertion (ps)  skew (ps)    clock buffers
======  =========  =========  ==============  ===========  ====================
tile-1  +3.3       +9.9       about 315       not kept     RVT
tile-2  +17.9      +8.1       225             8.9          SLVT
tile-3  +11.6      +9.2       214             11.3         SLVT
======  =========  =========  ==============  ===========  ====================
