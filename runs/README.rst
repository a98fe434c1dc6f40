Runs
====

Each row is one build of a level through the stage named, on the commit given (``+`` marks a
run on that commit's tree with uncommitted flow changes that the next commit holds). Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty, hold at
the fast corner once the clock tree is built and at the slow corner with ideal clocks before it.
Figures at placement use estimated wires; figures after routing use extracted parasitics. Every
figure that involves the SRAM rests on its typical-only view and is an estimate, and so is every
hold figure of the top at the fast corner, which the table marks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile-A
     - cse_tile
     - 7366f27+
     - cts
     - -28.3
     - -7909
     - +10.0
     - not run
     - not run
     - 6681 (83%)
   * - tile-B
     - cse_tile
     - 7366f27+
     - route
     - +13.8
     - 0
     - +9.8
     - 0
     - 0
     - 6526 (81%)
   * - tile-1
     - cse_tile
     - 7366f27+
     - route
     - +3.3
     - 0
     - +9.9
     - 0
     - 0
     - 6169 (76%)
   * - tile-2
     - cse_tile
     - 7366f27+
     - route
     - +17.9
     - 0
     - +8.1
     - 0
     - 0
     - 5949 (74%)
   * - tile-3
     - cse_tile
     - 7366f27+
     - finish (GDS)
     - +11.6
     - 0
     - +9.2
     - 0
     - 0
     - 5983 (74%)
   * - tile-4
     - cse_tile
     - a5e3e26
     - views (GDS)
     - +17.2
     - 0
     - +9.8
     - 0
     - 0
     - 6021 (75%)
   * - top-1
     - cse_top
     - 7366f27+
     - place
     - +37.7
     - 0
     - -9.2 (ideal clocks)
     - 0 (trial route)
     - not run
     - 2669 of cells, 62.0% with macros

   * - top-2
     - cse_top
     - a5e3e26
     - place
     - +33.3
     - 0
     - -7.2 (ideal clocks)
     - not run
     - not run
     - 62.0% with macros
   * - tile-5
     - cse_tile
     - fbe7bfd
     - views (GDS), sign-off
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5992 (74.5%)
   * - top-3
     - cse_top
     - 1d2e175+
     - cts
     - +0.3
     - 0
     - -60.8 (estimate)
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-4
     - cse_top
     - 1d2e175+
     - cts
     - -0.3
     - -0.6
     - +10.1 (estimate)
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-5
     - cse_top
     - 1d2e175+
     - cts
     - +0.6
     - 0
     - +10.2 (estimate)
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-6
     - cse_top
     - 1d2e175+
     - route (stopped)
     - +2.0 (global route)
     - 0
     - +10.1 (global route, estimate)
     - 0
     - 8,640
     - not read (top_routing.rst)
   * - top-7
     - cse_top
     - 1d2e175+
     - route (stopped)
     - -110.8 (global route)
     - not read
     - +10.0 (global route, estimate)
     - 0
     - 3,700 to 5,200
     - not read (top_routing.rst)
   * - top-8
     - cse_top
     - fbe7bfd
     - route
     - not extracted
     - not read
     - not extracted
     - 0
     - 29
     - not read (top_routing.rst)
   * - top-9
     - cse_top
     - c5b732f
     - views (GDS)
     - +35.3
     - 0
     - +9.3 (estimate)
     - 0
     - 0
     - 91,934 (64%)
   * - top-10
     - cse_top
     - c5b732f+, signed off as fb54dd7
     - eco; sign-off (whole)
     - +35.3; +38.5 (sign-off)
     - 0
     - +9.6; +9.3 (sign-off), estimates
     - 0
     - 0 (router), 0 judged DRC markers
     - 91,934 and 32 delay cells
   * - top-11
     - cse_top
     - 53af401
     - sign-off (whole), OPEN
     - +18.9 (sign-off)
     - 0
     - +10.0 (sign-off, estimate)
     - 0
     - 0 (router), 0 judged DRC markers
     - 5,397 of cells, 64.0%
   * - top-12
     - cse_top
     - 53af401+
     - route (stopped)
     - +2.1 at route of top-11, not read
     - not read
     - not read
     - 0
     - 1
     - not read
   * - top-13
     - cse_top
     - efa6dd3
     - views (GDS), from a clean build folder
     - +2.1
     - 0
     - +7.9 (estimate)
     - 0
     - 0
     - 92,109 (64%), 45,059 cells (``top_cell_breakdown.rst``)
   * - tile-6
     - cse_tile
     - efa6dd3
     - views (GDS), from a clean build folder
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,992 of cells; the same layout as tile-5
   * - top-14
     - cse_top
     - 7203924+
     - views (GDS); trunk placed by script
     - -31.9 (sign-off, port paths)
     - -2,636
     - not read
     - 0
     - 0
     - 91,898 (64%)
   * - top-15
     - cse_top
     - 7203924+
     - views (GDS); builder's tree, root moved
     - -20.9 (sign-off, port paths)
     - -626
     - not read
     - 0
     - 0
     - not read
   * - top-16
     - cse_top
     - 7203924+
     - views (GDS); VDD on M7 over the input stage
     - +3.7 (flow, route)
     - 0
     - +9.4 (flow, estimate)
     - 0
     - 0
     - not read
   * - top-17
     - cse_top
     - 7203924+
     - views (GDS); ports 25 ps tighter in the flow
     - +11.7 (sign-off)
     - 0
     - +9.5 (sign-off, estimate)
     - 0
     - 0
     - not read
   * - top-18
     - cse_top
     - ffe4cfa+
     - views (GDS); SRAM advance 40 ps
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - top-19
     - cse_top
     - ffe4cfa+
     - views (GDS); SRAM advance 35 ps
     - +40.7 (sign-off)
     - 0
     - +10.8 (sign-off, estimate)
     - 0
     - 0
     - not read
   * - tile-7
     - cse_tile
     - 2bd8fb6
     - views (GDS), clean clone, ``make signoff``
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,992 of cells; the same GDS as tile-5
   * - top-20
     - cse_top
     - 2bd8fb6
     - views (GDS), clean clone, ``make signoff``: FAIL on crossings
     - +40.7 (sign-off)
     - 0
     - +10.8 (sign-off, estimate)
     - 0
     - 0
     - 143,913 die, 41,219 cells; the final DEF of top-19
   * - tile-8
     - cse_tile
     - 44bdd36
     - views (GDS), clean clone, release run: PASS
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,992 of cells
   * - top-21
     - cse_top
     - 44bdd36
     - views (GDS), clean clone, release run: PASS
     - +40.7 (sign-off)
     - 0
     - +10.8 (sign-off, estimate)
     - 0
     - 0
     - 143,913 die, 41,219 cells
   * - top-22
     - cse_top
     - 29a7245+
     - views (GDS); the trunk again, with the port margin
     - +3.3 (sign-off)
     - 0
     - +9.7 (sign-off, estimate)
     - 0
     - 0
     - not read
   * - top-23
     - cse_top
     - cff869c+
     - views (GDS); the trunk balanced on routed wires; flat timing fails
     - +6.1 (sign-off)
     - 0
     - +10.6 (sign-off, estimate)
     - 0
     - 0
     - 40,625 cells
   * - top-24
     - cse_top
     - cff869c+
     - views (GDS); tile drivers; sign-off setup fails on 33 inputs
     - -8.8 (sign-off)
     - -168 (sign-off)
     - not read
     - 0
     - 0
     - 40,794 cells
   * - top-25
     - cse_top
     - cff869c+
     - views (GDS); the SRAM's macro view; flat hold fails
     - +31.1 (sign-off)
     - 0
     - +9.3 (sign-off, estimate)
     - 0
     - 0
     - 40,295 cells
   * - top-26
     - cse_top
     - cff869c+
     - views (GDS); the drain's hold margin; clock check fails
     - +25.8 (sign-off)
     - 0
     - +3.8 (sign-off, estimate)
     - 0
     - 0
     - 40,515 cells
   * - top-27
     - cse_top
     - cff869c+
     - views (GDS); the tiles' lead round; trunk cells off the channel's straps
     - +25.8 (sign-off)
     - 0
     - +5.0 (sign-off, estimate)
     - 0
     - 0
     - 40,998 cells
   * - top-28
     - cse_top
     - ca45c08
     - views (GDS); the trunk under the channel's straps
     - +11.3 (sign-off)
     - 0
     - +7.5 (sign-off, estimate)
     - 0
     - 0
     - 45,417 cells
   * - tile-9
     - cse_tile
     - ca45c08
     - views (GDS), clean clone, ``make signoff``: PASS
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,992 of cells
   * - top-29
     - cse_top
     - ca45c08
     - views (GDS), clean clone, ``make signoff``: PASS; the trunk
     - +11.3 (sign-off)
     - 0
     - +7.5 (sign-off, estimate)
     - 0
     - 0
     - 143,913 die, 45,937 cells
   * - tile-11
     - cse_tile
     - 1e407d2
     - views (GDS), clean clone, ``make signoff``: PASS
     - +19.0 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,992 of cells
   * - top-44
     - cse_top
     - 1e407d2
     - views (GDS), clean clone, ``make signoff``: PASS; the builder's tree from the south edge
     - +19.2 (sign-off)
     - 0
     - +11.1 (sign-off, estimate)
     - 0
     - 0
     - 143,913 die, 40,050 cells
   * - tile-12
     - cse_tile
     - ad123da
     - views (GDS), whole sign-off: spare pins, no spare cells; FAIL on record only
     - +15.7 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0
     - 5,959 of cells
   * - top-48
     - cse_top
     - ad123da
     - views (GDS), whole sign-off: metal revision, no spare cells; FAIL on the die area goal
     - +45.2 (sign-off)
     - 0
     - +12.9 (sign-off, estimate)
     - 0
     - 0
     - 144,223 die, 39,230 cells
   * - top-49
     - cse_top
     - 46fb233
     - views (GDS), spares and flow margins; flat timing and spare reach fail
     - +33.0 (sign-off timing)
     - 0
     - +12.1 (sign-off timing)
     - 0
     - 0
     - 144,223 die
   * - top-50
     - cse_top
     - 4ec819c
     - views (GDS), the release design; every project check passes
     - +16.1 (sign-off timing)
     - 0
     - +11.8 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - tile-13
     - cse_tile
     - d1a90e5
     - views (GDS), clean clone, ``make signoff``: PASS
     - +8.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 6,036 of cells
   * - top-51
     - cse_top
     - d1a90e5
     - views (GDS), clean clone, ``make signoff``: PASS; release 1.4's first build
     - +16.1 (sign-off)
     - 0
     - +11.8 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 41,412 cells
   * - top-52
     - cse_top
     - 4648d73+
     - views (GDS), input hold trim, the tile's views on the kit's extraction; clock-tree and flat
       timing checks fail
     - +17.8 (sign-off timing)
     - 0
     - +5.8 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - top-53
     - cse_top
     - 4648d73+
     - views (GDS), input hold trim in one round at 2 ps
     - +16.1 (sign-off timing)
     - 0
     - +1.6 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - top-54
     - cse_top
     - 4648d73+
     - views (GDS), a second trim round at 0.5 ps; hold fails at sign-off
     - +16.1 (sign-off timing)
     - 0
     - -0.1 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - top-55
     - cse_top
     - 4648d73+
     - views (GDS), the second round at 1 ps; every project check run passes
     - +16.1 (sign-off timing)
     - 0
     - +1.0 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - tile-14
     - cse_tile
     - 952b769
     - views (GDS), clean clone, ``make signoff``: PASS
     - +8.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 6,036 of cells
   * - top-56
     - cse_top
     - 952b769
     - views (GDS), clean clone, ``make signoff``: PASS; release 1.4
     - +16.1 (sign-off)
     - 0
     - +1.0 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 41,213 cells

   * - top-57
     - cse_top
     - a9a2055+
     - views (GDS), the ECO stage timed in a session for each mode and corner by the
       place-and-route timer, the trim's last cell tried on the routed layout
     - +15.8 (flow)
     - 0
     - +0.1 (flow)
     - 0
     - 0
     - 143,772 die
   * - top-58
     - cse_top
     - a9a2055+
     - views (GDS), the same sessions in OpenROAD; the top's netlist and its DEFs up to routing,
       and the whole tile, byte-identical to top-56 and tile-14
     - +16.1 (sign-off timing)
     - 0
     - +0.03 (sign-off timing)
     - 0
     - 0
     - 143,772 die
   * - tile-15
     - cse_tile
     - 78ca226
     - views (GDS), clean clone, ``make signoff``: PASS; byte-identical to tile-14
     - +8.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 6,036 of cells
   * - top-59
     - cse_top
     - 78ca226
     - views (GDS), clean clone, ``make signoff``: PASS; release 1.4; byte-identical to top-58
     - +16.1 (sign-off)
     - 0
     - +0.03 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 41,207 cells
   * - top-60
     - cse_top
     - 0523d28+
     - top-58's ECO database with the last hold cell of all 67 inputs that keep one taken off and
       the merged nets routed again, by the ECO stage's second round (``runs/input_hold_removal.tcl``);
       not saved
     - not timed
     - not timed
     - every such input below zero, -0.18 ps at most (OpenROAD sessions)
     - 0
     - 0
     - 143,772 die

   * - tile-16
     - cse_tile
     - f548243
     - views (GDS), clean clone, ``make signoff``: PASS; byte-identical to tile-15
     - +8.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 8,289 core
   * - top-61
     - cse_top
     - f548243
     - views (GDS), clean clone, ``make signoff``: PASS; byte-identical to top-59
     - +16.1 (sign-off)
     - 0
     - +0.03 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 41,207 cells
   * - m2-1
     - cse_top_m2
     - e48887c+
     - eco and final on top-59's layout, DROPPED's enable through NAND2, INVx2 and BUFx4; not kept
     - -88.1 (OpenROAD, kit extraction)
     - not read
     - +0.03 (OpenROAD)
     - 0
     - 0
     - 143,772 die
   * - m2-2
     - cse_top_m2
     - e48887c+
     - the same with the OA22 gate driving the west pins; not kept
     - +16.06; DROPPED +16.7 (OpenROAD)
     - 0
     - +0.03 (OpenROAD)
     - 0
     - 0
     - 143,772 die
   * - m2-3
     - cse_top_m2
     - d6c51b1
     - eco, final and views, integration build; sign-off of every group in two partial runs
     - +16.1 (sign-off)
     - 0
     - +0.03 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, no cell changed
   * - m2-4
     - cse_top_m2
     - f548243
     - eco, final and views, clean clone, ``make signoff``: the layout byte-identical to m2-3, the
       sign-off stopped at once with no ``build/cse_top_m2/design.json``, which ``make m2`` did
       not write (mended in 4091e57)
     - not run
     - not run
     - not run
     - 0
     - 0
     - 143,772 die, no cell changed
   * - tile-17
     - cse_tile
     - 4091e57
     - views (GDS), clean clone, ``make signoff``: PASS; release 1.5, byte-identical to tile-15
     - +8.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 8,289 core
   * - top-62
     - cse_top
     - 4091e57
     - views (GDS), clean clone, ``make signoff``: PASS; the base of release 1.5,
       byte-identical to top-59
     - +16.1 (sign-off)
     - 0
     - +0.03 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 41,207 cells
   * - m2-5
     - cse_top_m2
     - 4091e57
     - eco, final and views, clean clone, ``make signoff``: PASS; release 1.5, byte-identical
       to m2-3
     - +16.1 (sign-off)
     - 0
     - +0.03 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, no cell changed

   * - tile-18
     - cse_tile
     - 86113b3
     - GDS of release 1.4's tile, timed again; the clock-tree check fails on three leaf buffers
       shared with port registers and two early spares
     - +8.1 (sign-off timing)
     - 0
     - +7.4 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-19
     - cse_tile
     - 86113b3+
     - GDS, the spare flops on a branch of their own, balanced on placement wires
     - +3.8 (sign-off timing)
     - 0
     - +8.6 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-20
     - cse_tile
     - 2d2c0ad+, committed as a9014f4
     - GDS, the spares' branch balanced again on the routed wires
     - +4.1 (sign-off timing)
     - 0
     - +8.7 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-21
     - cse_tile
     - 2d2c0ad+
     - GDS, tile-20 with the ungated registers' buffers in LVT
     - +6.6 (sign-off timing)
     - 0
     - +9.6 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-22
     - cse_tile
     - 2d2c0ad+
     - GDS, tile-20 with the 40 ps skew limit
     - +13.0 (sign-off timing)
     - 0
     - +9.7 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-23
     - cse_tile
     - 2d2c0ad+
     - GDS, the 40 ps limit and the LVT buffers, route hold margin 12 ps
     - +21.5 (sign-off timing)
     - 0
     - +10.0 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-24
     - cse_tile
     - 2d2c0ad+
     - GDS, tile-22 with the tree builder's useful-skew option; byte for byte tile-22's layout
     - +13.0 (sign-off timing)
     - 0
     - +9.7 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-25
     - cse_tile
     - 2d2c0ad+
     - GDS, as tile-23 with a route hold margin of 14 ps
     - +14.5 (sign-off timing)
     - 0
     - +12.5 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-26
     - cse_tile
     - 2d2c0ad+
     - GDS, as tile-23 with 13 ps
     - +15.2 (sign-off timing)
     - 0
     - +12.0 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-27
     - cse_tile
     - 2d2c0ad+
     - GDS, tile-26 with the useful-skew option; byte for byte tile-26's layout
     - +15.2 (sign-off timing)
     - 0
     - +12.0 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-28
     - cse_tile
     - 2d2c0ad+, committed as 94f85c4
     - GDS, as tile-23 with 12.5 ps, the committed flow
     - +22.4 (sign-off timing)
     - 0
     - +10.4 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-29
     - cse_tile
     - 2d2c0ad+
     - GDS, as tile-23 with 13.5 ps
     - +15.3 (sign-off timing)
     - 0
     - +12.3 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-30
     - cse_tile
     - 94f85c4
     - GDS in the project's build folder; the sign-off stopped in the clock check when the disk
       filled
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - tile-31
     - cse_tile
     - 1e407d2
     - GDS, release 1.3 built again with today's tools; its recorded figures
     - +19.0 (sign-off timing)
     - 0
     - +10.3 (sign-off timing)
     - not read
     - not read
     - 33,805 cells (synthesis)
   * - tile-32
     - cse_tile
     - ad123da
     - GDS, tile-12's commit built again; its recorded figures
     - +15.7 (sign-off timing)
     - 0
     - +10.3 (sign-off timing)
     - not read
     - not read
     - 33,509 cells (synthesis)
   * - tile-33
     - cse_tile
     - ad123da+
     - GDS, tile-32 without the spare pins' four budget lines; not kept
     - +6.4 (sign-off timing)
     - 0
     - +10.8 (sign-off timing)
     - not read
     - not read
     - not read
   * - tile-34
     - cse_tile
     - f52210d
     - GDS, the committed flow with the spares' branch cells renamed; the sign-off's slack, clock
       and electrical checks pass
     - +22.4 (sign-off timing)
     - 0
     - +10.4 (sign-off timing)
     - not read
     - not read
     - not read
   * - porthold-1
     - cse_tile
     - not recorded
     - release 1.5's tile, before base revision 1 changed its tree; the sign-off's slack check
     - +8.1 (sign-off timing)
     - 0
     - +7.40 (sign-off timing); outputs +47.0
     - not read
     - not read
     - not read
   * - porthold-3
     - cse_top
     - 86113b3 with the trim of c050954
     - views (GDS), base revision 1's RTL, the input trim keeping the ports' 2.1 ps
     - +30.5 (flow)
     - 0
     - +2.4 (flow, estimate)
     - not read
     - not read
     - not read
   * - porthold-4
     - cse_top
     - c050954
     - the sign-off's slack check on porthold-3
     - +38.5 (sign-off timing)
     - 0
     - +2.40 (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - porthold-7
     - cse_top
     - f32f6e7
     - the ECO stage of porthold-3 again, its input check moved; the same ``eco.def``
     - as porthold-3
     - as porthold-3
     - as porthold-3
     - not read
     - not read
     - not read
   * - trial base
     - cse_top
     - 6b076ea
     - views (GDS), release 1.5's tile; each pair in its reader's row, the base of the trial
     - +9.6 (flow, ECO stage)
     - not read
     - +1.2 (flow, estimate)
     - not read
     - not read
     - 41,257 cells
   * - trial
     - cse_top_trial
     - 141fe7b+
     - eco and final on the trial base, all four metal-revision bits flipped; the frozen check
       passes (17 of 17)
     - +9.61 (flow, the base's)
     - not read
     - +0.78 (flow, the base's)
     - not read
     - 0 (router)
     - no cell added, removed, moved or resized
   * - top-63
     - cse_top
     - 9d96e72+
     - views (GDS), release 1.5's top with top-49's gap of 1.188 um after each tile
     - +46.9 (sign-off timing), drain path +55.2
     - 0
     - +0.24 (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - top-64
     - cse_top
     - 9d96e72+
     - views (GDS), release 1.5's top without the outputs' 46 ps hold margin
     - +45.2 (sign-off timing), drain path +45.7
     - 0
     - +0.43 (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - top-65
     - cse_top
     - 86113b3+
     - eco (stopped); the output FIFO reads two candidate entries from registered pointers in the
       RTL; not kept
     - +8.4 (flow, route); -5.0 (flow, ECO, ``particle_data[67]``)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - top-66
     - cse_top
     - 86113b3+; its ECO again on 8b09241
     - views (GDS), the drain's output FIFO in bit slices, release 1.5's tile
     - +5.2 (sign-off timing), ``particle_data[67]``
     - 0
     - +0.20; +2.5 with the ports' margin (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - top-67
     - cse_top
     - ef726d9
     - views (GDS), the FIFO slices on base revision 1's tile
     - +16.7 (sign-off timing), ``drain_ready`` to ``drain_data[100]``
     - 0
     - +2.2 (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - top-68
     - cse_top
     - 8f0aacd
     - views (GDS), base revision 1's tile without the FIFO slices
     - +14.0 (sign-off timing), ``particle_data[67]``
     - 0
     - +2.5 (sign-off timing, estimate)
     - not read
     - not read
     - not read
   * - top-69
     - cse_top
     - e9349f6
     - views (GDS), SRAM advance 45 ps; clock-tree check fails (6.9 ps at FF)
     - +6.5 (flow, ECO stage)
     - 0
     - not read
     - not read
     - 0 (router)
     - not read
   * - top-70
     - cse_top
     - bf6daca
     - views (GDS), SRAM advance 55 ps; clock-tree check fails (0.1 ps at FF)
     - +19.9 (flow, ECO stage)
     - 0
     - not read
     - not read
     - 0 (router)
     - not read
   * - top-71
     - cse_top
     - 8189f5a
     - views (GDS), SRAM advance 60 ps and the trim of every hold cell; flat timing fails
     - +43.2 (sign-off timing)
     - 0
     - +2.2 (sign-off timing, estimate)
     - not read
     - 0 (router)
     - not read
   * - top-72
     - cse_top
     - 407bad0
     - views (GDS), inputs' hold 12 ps earlier in the flow; flat timing fails on two scan inputs
     - +26.4 (flow session)
     - 0
     - +2.2 (flow session)
     - not read
     - 0 (router)
     - not read
   * - top-73
     - cse_top
     - 3863ec4
     - views (GDS), scan inputs too; flat setup -0.6 ps, spare reach 21.2 um
     - +36.1 (flow session)
     - 0
     - +2.5 (flow session)
     - not read
     - 0 (router)
     - not read
   * - top-74
     - cse_top
     - c35b49b
     - views (GDS), outputs 20 ps tighter, north strip clusters; every project check passes
     - +19.3 (flow session)
     - 0
     - +2.3 (flow session)
     - not read
     - 0 (router)
     - not read
   * - tile-35
     - cse_tile
     - 1f0fabd
     - views (GDS), clean clone, ``make signoff``: PASS
     - +22.4 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 8,289 die, 37,012 cells
   * - top-75
     - cse_top
     - 1f0fabd
     - views (GDS), clean clone, ``make signoff``: PASS; release 1.6
     - +27.3 (sign-off)
     - 0
     - +4.5 (sign-off, estimate)
     - 0
     - 0
     - 143,772 die, 42,473 cells
   * - tile-36
     - cse_tile
     - 10fe711+
     - views (GDS), ``make tile``; sign-off with the read-data hold bound at 135 ps: PASS
     - +22.4 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 8,289 die, 37,012 cells

Runs tile-10, top-30 to top-43, porthold-2, porthold-5 and porthold-6 are listed in their records
rather than in this table.

The records below explain the runs that decided something.

* ``tile_scan_enable.rst``: the scan enable's paths after the tile's clock tree (tile-A, tile-B).
* ``tile_clock_tree.rst``: clock buffer flavour and port buffers (tile-1 to tile-3).
* ``top_placement.rst``: wire estimates, write-mask fanout and the reset gates (top-1).
* ``top_clock_tree.rst``: clocking the SRAMs ahead of the registers (top-3 to top-5).
* ``top_clock_south.rst``: the core clock from the middle of the south edge, three structures
  (top-30 to top-38, listed there rather than in the table above), and the clean-checkout
  sign-off of commit 9731f68 (tile-10, top-39).
* ``south_signoff_excerpts.rst`` (generated by ``signoff_excerpts.py``): the sign-off reports of
  tile-10 and top-39.
* ``top_clock_builder.rst``: the tree builder's tree from the south-edge port, four variants
  (top-40 to top-43), which the flow now builds, and the clean-checkout sign-off of commit
  1e407d2 (tile-11, top-44).
* ``builder_signoff_excerpts.rst`` (generated by ``signoff_excerpts.py``): the sign-off reports of
  tile-11 and top-44.
* ``top_routing.rst``: SRAM pin access, pins under the grid's via stacks and hold at the tile
  pins (top-6 to top-10).
* ``signoff_first.rst``: the first whole sign-off runs of both levels (the second whole run of the
  top is top-10's sign-off).
* ``top_cell_breakdown.rst``: the top's placed cells against synthesis (top-13).
* ``top_ir_drop.rst``: the split of the top's static drop and the three attempts on the grid
  (top-13, top-14, top-16).
* ``top_clock_trunk.rst``: the trunk along the middle channel, dropped at first, the clock root
  off the edge, and the trunk balanced on the routed wires that the flow now keeps, with its
  whole sign-off from a clean checkout (top-13, top-14, top-17, top-19, top-22 to top-29, tile-9).
* ``trunk_signoff_excerpts.rst`` (generated by ``signoff_excerpts.py``): the sign-off reports of
  tile-9 and top-29.
* ``tile_liberty_check.rst``: the tile's timing model against flat timing (tile-6).
* ``top_abstract_keepout.rst``: the top's abstract with the monitor's keep-out open and its
  footprint on OVERLAP, top-29's views written again, and what OpenROAD reads of OVERLAP with
  ASAP7's technology LEF.
* ``release_1_0.rst`` and ``release_1_0_excerpts.rst`` (generated by ``signoff_excerpts.py``):
  the whole sign-off of release 1.0 from a clean checkout (tile-7, top-20, tile-8, top-21).
* ``top_bench_bank_pins.rst``: the bank pin rule checked at every bank SRAM by the top bench, and
  the mutants of both levels again (bench-1 to bench-3).
* ``flow_margins.rst``: the flow's timing of release 1.3's top against the sign-off's, the port
  reference register chosen on the extracted routes, and the port and hold margins set from the
  measured gaps (top-45 to top-47, listed there rather than in the table above).
* ``metal_only_base.rst``: the tile's spare pins and the router's access to them, the die area
  goal, the spare clusters' reach and flat timing with the spares, and what the spares cost
  (tile-12, top-48 to top-50).
* ``input_hold_cells.rst``: the surplus hold cells on the inputs, their trim in the ECO stage on
  the kit's extraction, the port reference in a session with both corners, the last cell tried on
  the routed layout, each input with and without its smallest cell, all of them measured on the
  routed layout, and the tree stage's hold margin (top-52 to top-58, top-60), and the ports' hold
  margin of 2.1 ps with the inputs that keep a cell for it (porthold-1 to porthold-7).
* ``release_1_4.rst`` and ``release_1_4_excerpts.rst`` (generated by ``signoff_excerpts.py``): the
  clean-checkout runs of release 1.4 (tile-15, top-59), and of its earlier builds (tile-13, top-51;
  tile-14, top-56).
* ``release_1_5_bench.rst``: the testbench patch of metal revision 2 on the RTL of release 1.4
  and on the patched RTL, the mutants of the RTL patch, and its two runs inside the base's runs
  (m2-bench-1 to m2-bench-6).
* ``release_1_5.rst`` and ``release_1_5_excerpts.rst`` (generated by ``signoff_excerpts.py``):
  metal revision 2, its fixes, the spares that it uses, its routing with every other net held,
  the masks that it changes, its timing against the base, and the clean-checkout runs of release
  1.5 (m2-1 to m2-5, tile-16, tile-17, top-61, top-62).
* ``release_1_6_bench.rst``: the testbench of base revision 1, its F1 and F2 checks on release
  1.4's RTL and on base revision 1, and the mutants of the changed lines (b1-bench-1 to b1-bench-4,
  b1-so-1, b1-so-2).
* ``trial_metal_change.rst``: the trial metal change on base revision 1's routed top, its frozen
  check, and the metal-revision pairs in their readers' rows (trial base, trial).
* ``tile_spare_branch.rst``: the tile's spare flops on a clock branch of their own, the tile tree's
  skew limit and LVT buffers, its port registers against the mean, the 3.3 ps of tile-12 traced to
  the spare pins, and the top's spares (tile-18 to tile-34).
* ``tile_read_data_hold.rst``: the sign-off's bound on the tile's read-data hold budget set to the
  135 ps that the constraints use, and the tile's sign-off against it (tile-36).
* ``tile_port_probe.rst``: a probe of one tile at both ``POINTS`` values for the bank pin rule, the
  particle rate and the delay to the first bank read (probe-1, probe-2), and how the interface's
  other corrected cases were settled.

The trunk's excerpts are made on the build of release 1.1, from the top of the repository::

    python3 runs/signoff_excerpts.py runs/trunk_signoff_excerpts.rst \
      "Excerpts of the sign-off reports of tile-9 and top-29 (commit ca45c08)" \
      cse_tile=build/signoff/cse_tile cse_top=build/signoff/cse_top

Runs top-14 to top-19 were each built in a folder of their own, from the tree of the commit named
with the changes that the next commits hold; the figures marked (sign-off) come from
``signoff run --only slack`` on that layout, the others from the flow's reports.

top-10 appears once. Its flow run reached the ECO on the tree of c5b732f with the changes that
commit fb54dd7 holds, and the second whole sign-off run judged that layout on fb54dd7, after the
GDS merge was mended.

top-11 is the layout that a build of commit 53af401 or later makes, and the one that the README
quotes. top-13 is such a build, made from an empty build folder on commit efa6dd3, whose layout
flow, constraints and RTL are those of 53af401, and it places the same 45,059 cells as top-11. Its
figures are the flow's own, from the route and ECO reports. Its clock report after routing has
``core_clk`` at the top's 4,472 registers 405.0 ps after the port at SS (387.8 to 413.9 ps) and
272.4 ps at FF (259.1 to 280.7 ps), and ``fabric_clk`` at its 193 registers 75.8 ps at SS and
48.4 ps at FF.

tile-4 and top-2 were the clean build that CI made before the top was routed: scan_en is held by
case analysis in the sign-off modes, the tile's views include the typical corner, and the stage
checks run.

Runs tile-19 to tile-29 were built on trees that held the flow changes of commits 0582dba, a9014f4
and 94f85c4 before they were committed. Tile-20 and tile-28 are the layouts that a9014f4 and
94f85c4 make. Their figures, and those of tile-31 to tile-34, come from ``signoff run --only
slack`` on each layout.

Runs top-63 to top-68 looked for the cause of release 1.4's worst setup path, which ran 144 um
from the drain's ``ready_seen`` register to ``drain_data[40]``'s register (+16.1 ps at the sign-off,
top-62). Between top-49 (+33.0 ps) and top-50 (+16.1 ps) two changes came in together: the gap
after each tile fell from 1.188 to 0.756 um, and the outputs' hold was timed from a reference 46 ps
later. Top-63 and top-64 each undo one of them on release 1.5's top, by one line
(``tile_gap`` in ``flow/cse_top/floorplan.tcl``, ``output_hold_margin`` in
``constraints/cse_top.func.sdc``). Both recover the setup, so neither change is the cause. The
placer had spread the drain's output FIFO 155 um along the middle channel, with its control at the
west end, and commit e07aee7 therefore places the FIFO in bit slices beside the drain ports
(``flow/cse_top/drain_slices.tcl``). The slices change no RTL, so the FIFO pops as before and its
depth stands.

Top-65 tried to shorten the path in the RTL instead, by reading two candidate entries from
registered pointers. Its route stage read +8.4 ps on ``rd_next`` to ``drain_data[43]`` and its ECO
stage failed setup by 5.0 ps on ``particle_data[67]``, so it was not kept. Top-66 puts the slices
on release 1.5's tile. Its worst path is ``particle_data[67]``, on which six surplus hold cells sit
on a branch that the input trim did not read. Its slack check ran twice on the same routed layout,
first after release 1.5's input trim (hold +0.20 ps) and again after the ECO stage ran with the
ports' 2.1 ps margin (commit 8b09241, hold +2.5 ps), with setup +5.2 ps both times. Top-67 puts the
slices on base revision 1's tile, and its worst path runs from ``drain_ready`` through three hold
cells (88 ps at SS) to ``drain_data[100]``'s register. Top-68 is the same build without the slices.
Both top-67 (+16.7 ps) and top-68 (+14.0 ps) miss the top's setup target of +19.2 ps, release
1.3's, and neither has had a whole sign-off.

Top-66 to top-68 were built on branch commits that main does not hold. Top-66 has the slices of
e07aee7 on 86113b3, and for its second ECO stage on main's d2dfa94. Top-67 is e07aee7 with the tile
of 94f85c4, and top-68 is its parent 75ad7b2 with the same tile. All three clock the SRAMs 35 ps
ahead of the registers. Commit ce48ef5 raised the advance to 45 ps, because with base revision 1's
tile the bank SRAMs of five slots came up to 9.3 ps after their tile's earliest register.

The trial base is the top of commit 6b076ea on release 1.5's tile, and the trial is the metal
change on it. The trial's timing is its final stage's endpoint comparison, which found the base's
worst slack in every mode and corner unchanged. Porthold-3's figures are the ECO stage's verdict
from its timing sessions, and porthold-4 times the same layout with the sign-off's slack check.

Clean-clone runs
----------------

Each of these runs started from a fresh clone of the commit named. No log of them is kept in the
repository, so each result stands as the commit in the last column recorded it.

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - result
     - recorded in
   * - d603388
     - ``make ci``
     - 15 steps passed, 0 failed
     - the README, in commit 7e55faf
   * - 9c702ef
     - not recorded
     - the top's routed netlist and GDS bit for bit the same as those of top-11
     - the README, in commit 7e55faf
   * - 9c702ef
     - ``make signoff``
     - ``SIGNOFF PASS cse_tile``, ``SIGNOFF OPEN cse_top`` with only the IR drop open, every own
       check passed. Its summary counted the open top as passed, because an open run exits 0,
       which commit d34818c mends.
     - the message of commit d34818c
   * - 2bd8fb6
     - ``make ci``
     - 20 steps passed, 0 failed, in about 17 minutes
     - ``release_1_0.rst``
   * - 2bd8fb6
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile``, ``SIGNOFF FAIL cse_top`` on crossings alone, every own check
       passed (11 passed, 1 failed)
     - ``release_1_0.rst``
   * - 44bdd36
     - ``make signoff SIGNOFF_ARGS=--record``, ``make handoff``, ``signoff run --release``
     - ``SIGNOFF PASS cse_tile``, ``SIGNOFF PASS cse_top``, 12 passed, 0 failed; hand-off of 24
       files; release run of the tile PASS
     - ``release_1_0.rst``
   * - fa86dbd
     - ``make ci``; ``signoff run --release`` and ``make handoff`` on the build of 44bdd36
     - 20 steps passed, 0 failed; ``SIGNOFF PASS cse_tile``, ``SIGNOFF PASS cse_top``; 24 files
     - ``release_1_0.rst``
   * - ca45c08
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 12 steps
       passed, 0 failed (tile-9, top-29)
     - ``top_clock_trunk.rst``
   * - ca45c08
     - ``make ci``
     - 19 steps passed, 1 failed: the top's equivalence check found no SRAM view at a relative
       path, which commit 1989a58 mends
     - ``top_clock_trunk.rst``
   * - 1989a58
     - ``make ci``
     - 20 steps passed, 0 failed, in 21 minutes beside another run
     - ``top_clock_trunk.rst``
   * - dbdf5b9
     - ``signoff run --release`` and ``make handoff`` on the build of ca45c08
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); 24 files and
       the manifest
     - ``doc/release.rst``
   * - 9731f68
     - ``make ci``
     - 23 steps passed, 0 failed, in 20 minutes beside another run
     - ``top_clock_south.rst``
   * - 9731f68
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 13 steps
       passed, 0 failed (tile-10, top-39)
     - ``top_clock_south.rst``, ``south_signoff_excerpts.rst``
   * - 24b1b4a
     - ``make ci``; ``make handoff`` and ``signoff run --release`` of the tile on the build of
       9731f68
     - 23 steps passed, 0 failed; 24 files and the manifest; ``SIGNOFF PASS cse_tile`` (27 passed)
     - ``doc/release.rst``
   * - 24b1b4a, 9ba3efa
     - ``signoff run --release`` of the top on the build of 9731f68
     - at 24b1b4a ``SIGNOFF FAIL cse_top`` on the record check alone (release 1.1's recorded
       figures); at 9ba3efa ``SIGNOFF PASS cse_top`` (29 passed)
     - ``doc/release.rst``
   * - 1e407d2
     - ``make ci``
     - 23 steps passed, 0 failed, in 20 minutes beside another run
     - ``top_clock_builder.rst``
   * - 1e407d2
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 13 steps
       passed, 0 failed, in 44 minutes (tile-11, top-44)
     - ``top_clock_builder.rst``, ``builder_signoff_excerpts.rst``
   * - c43326a
     - ``signoff run --release`` and ``make handoff`` on the build of 1e407d2
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); 24 files and
       the manifest
     - ``doc/release.rst``
   * - 6c85203
     - ``signoff run signoff/cse_top.toml --only timing`` on the top rebuilt from release 1.3's
       tree stage (top-46)
     - ``SIGNOFF PARTIAL cse_top``, the 8 timing checks passed; setup +34.0 ps, hold +11.2 ps
     - ``flow_margins.rst``
   * - 2535d4d
     - ``make ci``
     - 28 steps passed, 1 failed (``check-top-abstract``, stale keep-out corners in the notes)
     - ``release_1_4.rst``
   * - 2535d4d
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 15 steps
       passed, 1 failed (the same check)
     - ``release_1_4.rst``
   * - d1a90e5
     - ``make ci``
     - 29 steps passed, 0 failed, in 32 minutes beside another run
     - ``release_1_4.rst``
   * - d1a90e5
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 16 steps
       passed, 0 failed, in 59 minutes (tile-13, top-51)
     - ``release_1_4.rst``; the excerpts of tile-13 and top-51 are ``release_1_4_excerpts.rst`` at
       commit 35cd525
   * - 35cd525
     - ``signoff run --release``, ``make check-base-digest`` and ``make handoff`` on the build of
       d1a90e5
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); the build equals
       the digests; 26 files and the manifest
     - ``doc/release.rst``, ``release_1_4.rst``
   * - 952b769
     - ``make ci``
     - 29 steps passed, 0 failed, in 20 minutes beside another run
     - ``release_1_4.rst``
   * - 952b769
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 16 steps
       passed, 0 failed, in 47 minutes (tile-14, top-56)
     - ``release_1_4.rst``; the excerpts of tile-14 and top-56 are ``release_1_4_excerpts.rst`` at
       commit 08d2e9d
   * - 08d2e9d
     - ``signoff run --release``, ``make check-base-digest`` and ``make handoff`` on the build of
       952b769
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); the build equals
       the digests; 26 files and the manifest
     - ``doc/release.rst``, ``release_1_4.rst``
   * - 78ca226
     - ``make ci``
     - 29 steps passed, 0 failed, in 18 minutes beside another run
     - ``release_1_4.rst``
   * - 78ca226
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), 16 steps
       passed, 0 failed, in 49 minutes (tile-15, top-59)
     - ``release_1_4.rst``, ``release_1_4_excerpts.rst``
   * - 0523d28
     - ``signoff run --release``, ``make check-base-digest`` and ``make handoff`` on the build of
       78ca226
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); the build equals
       the digests; 26 files and the manifest
     - ``doc/release.rst``, ``release_1_4.rst``
   * - f548243
     - ``make ci``
     - 45 steps passed, 0 failed, in 33 minutes beside another run
     - ``release_1_5.rst``
   * - f548243
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), ``SIGNOFF FAIL
       cse_top_m2`` at once, with no design description; 26 steps passed, 1 failed, in 66 minutes
       (tile-16, top-61, m2-4)
     - ``release_1_5.rst``
   * - 4091e57
     - ``make ci``
     - 45 steps passed, 0 failed, in 34 minutes beside another run
     - ``release_1_5.rst``
   * - 4091e57
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), ``SIGNOFF PASS
       cse_top_m2`` (29 passed); 27 steps passed, 0 failed, in 89 minutes (tile-17, top-62, m2-5)
     - ``release_1_5.rst``, ``release_1_5_excerpts.rst``
   * - bc0aea1
     - ``signoff run --release``, ``make check-base-digest`` and ``make handoff`` on the build of
       4091e57
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed) and ``SIGNOFF PASS cse_top_m2`` (30 passed); the build equals the digests; 26 files and the manifest
     - ``doc/release.rst``, ``release_1_5.rst``
   * - bcbe61f
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF FAIL cse_tile``: gatesim, equiv, rtl, structure, crossings, power, ir and
       parasitics, on a cell and a net of one name in the spares' clock chain; stopped during the
       top's sign-off
     - ``release_1_6.rst``
   * - 1f0fabd
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed); 24 steps passed,
       0 failed, in 59 minutes (tile-35, top-75)
     - ``release_1_6.rst``, ``release_1_6_excerpts.rst``
   * - 1f0fabd
     - ``signoff run --release``, ``make handoff`` on that build
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); 26 files and the manifest
     - ``doc/release.rst``, ``release_1_6.rst``
   * - 05951c7
     - ``.ci/run`` with an empty ``HOME``, which runs ``make ci``, with nothing else running
     - 49 steps passed, 0 failed, in 2,454 s (41 minutes): the flow 1,641 s beside the bench,
       coverage and mutant checks (1,507 s), then 813 s of checks that need the flow's layouts
     - the README
