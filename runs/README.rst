Runs
====

Each row is one build of a level through the stage named, on the commit given (``+`` marks a
run on that commit's tree with uncommitted flow changes that the next commit holds). Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty, hold at
the fast corner once the clock tree is built and at the slow corner with ideal clocks before it.
Figures at placement use estimated wires; figures after routing use extracted parasitics. Every
figure that involves the SRAM rests on its typical-only view and is an estimate.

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
     - -60.8
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-4
     - cse_top
     - 1d2e175+
     - cts
     - -0.3
     - -0.6
     - +10.1
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-5
     - cse_top
     - 1d2e175+
     - cts
     - +0.6
     - 0
     - +10.2
     - not run
     - not run
     - not read (top_clock_tree.rst)
   * - top-6
     - cse_top
     - 1d2e175+
     - route (stopped)
     - +2.0 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 8,640
     - not read (top_routing.rst)
   * - top-7
     - cse_top
     - 1d2e175+
     - route (stopped)
     - -110.8 (global route)
     - not read
     - +10.0 (global route)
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
     - +9.3
     - 0
     - 0
     - 91,934 (64%)
   * - top-10
     - cse_top
     - c5b732f+
     - eco
     - +35.3
     - 0
     - +9.6
     - 0
     - 0
     - 91,934 and 32 delay cells
   * - top-10
     - cse_top
     - fb54dd7
     - sign-off (whole)
     - +38.5 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0 (router), 0 judged DRC markers
     - 91,934 (64%)
   * - top-11
     - cse_top
     - 53af401
     - sign-off (whole), OPEN
     - +18.9 (sign-off)
     - 0
     - +10.0 (sign-off)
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

The records below explain the runs that decided something.

* ``tile_scan_enable.rst``: the scan enable's paths after the tile's clock tree (tile-A, tile-B).
* ``tile_clock_tree.rst``: clock buffer flavour and port buffers (tile-1 to tile-3).
* ``top_placement.rst``: wire estimates, write-mask fanout and the reset gates (top-1).
* ``top_clock_tree.rst``: clocking the SRAMs ahead of the registers (top-3 to top-5).
* ``top_routing.rst``: SRAM pin access, pins under the grid's via stacks and hold at the tile
  pins (top-6 to top-10).
* ``signoff_first.rst``: the first whole sign-off runs of both levels.

top-11 is the layout that a build of commit 53af401 or later makes, and the one that the README
quotes. tile-4 and top-2 were the clean build that CI made before the top was routed: scan_en is held by case analysis in the
sign-off modes, the tile's views include the typical corner, and the stage checks run.
