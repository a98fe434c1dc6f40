Spares, spare pins and metal revision: the integration builds
==============================================================

Runs tile-12 and top-48 to top-50 build the design with the tile's spare pins, the metal-revision
bits, the spare clusters and the flow margins of ``flow_margins.rst``, each in a build folder of
its own. The clean-checkout run of the released design is ``release_1_4.rst``.

Spare pins
----------

The first top route with the tile's spare pins stopped at the router's pin access::

    [ERROR DRT-0073] No access point for u_tile1/spare_in[0] (cse_tile). 16 pins have none

The wider die (one tile gap more) had moved the south tile row from 12.96 to 12.42 um. Tile rows
sit on row pairs of 0.54 um, which are not whole M4 pitches, so the M4 pins lay between tracks.
Pins 0.096 um high broke M4's width table and pins 0.12 um high its rule that metal shapes be
rectangles, where a 24 nm wire met the pin end-on (16 "Rect Only" markers). The pins went back to
minimum width on the tile's tracks, and the top's floorplan moves each tile row to the nearest
row pair on which they land on its tracks. The tile rows then stand at 12.96 and 176.04 um as in
release 1.3, and all 16 pins route.

Base without spares (tile-12, top-48)
-------------------------------------

A whole sign-off of the design with the spare pins and metal-revision bits, before the spare cells
and the new flow margins, gave 27 passed checks at each level and three failures at the top. Two
were expected (``record``, whose figures changed, and ``levels``, which follows the tile's
``record``). The third was real::

    fail die_area_um2: 1.4422e+05 (at most 1.44e+05)

The gap after the east-most tiles made the die 552.960 um wide. The gap is now 0.756 um after
every tile, and four slot pitches of 137.808 um give 551.232 x 260.820 um, 143,772 um2.

Spares at the top (top-49)
--------------------------

The first build with spares, the flow margins and the 1.188 um gap passed every project check but
two, and the sign-off's timing gave top setup +33.0 ps and hold +12.1 ps:

* ``make check-spares-cse_top``: a repair buffer in the south strip lay 28.2 um from every cluster,
  against 20 um. The strip's long nets from the bus slave and the clock and scan ports get buffers
  after the clusters are placed, where no cell stood at placement. Clusters now stand along the
  whole south strip by the channels' rule, and on the release design (94 clusters) the farthest
  cell is 17.8 um away.
* ``make check-flat-timing``: hold -2.1 ps at FF on ``drain_data[86]``, and 8 warnings that the
  tiles' parasitics for ``spare_tile<t>_tie_net`` were summed. One tie net for both spare inputs
  of a tile joins the tile's two pin nets into one net of the flat view, so each input now has a
  tie cell of its own. Flat timing takes the outputs' reference register among all registers, and
  at FF that is a tile's, 285.3 ps, where the top's mean is 239.0 ps. The flow now times the core
  outputs' hold from a reference 46 ps later (``output_hold_margin``).

Release design (top-50)
-----------------------

The design of the release with the 0.756 um gap passes every project check, and flat timing gives
+15.3 ps setup and +11.2 ps hold. The sign-off's timing gives the top +16.1 ps setup and +11.8 ps
hold::

    +16.1 ps  u_drain.ready_seen -> u_drain.drain_data[40]/D   (func, SS)

That path runs through four repair buffers in series. Its cause was not isolated: between top-49
(+33.0 ps, bound by the particle inputs) and top-50 the tile gap and the outputs' hold margin both
changed.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - without spares (tile-12, top-48)
     - with spares (tile-13, top-51)
   * - tile setup / hold at sign-off
     - +19.0 / +10.3 ps
     - +15.7 / +10.3 ps
     - +8.1 / +7.4 ps
   * - top setup / hold at sign-off
     - +19.2 / +11.1 ps
     - +45.2 / +12.9 ps
     - +16.1 / +11.8 ps
   * - tile utilization after placement
     - 73% (35,405 cells)
     - 73% (35,466 cells)
     - 74% (36,157 cells)
   * - top utilization after placement
     - 63%
     - 63%
     - 63%
   * - spare cells, tile / top
     - none
     - none
     - 336 / 1,504 and 16 tile tie cells (top-51)
   * - placed cells at sign-off, tile / top
     - 36,573 / 40,050
     - 36,057 / 39,230
     - 36,916 / 41,412
   * - SLVT share, tile / top's own cells (``make check-slvt``)
     - 11.5% / 11.1%
     - 12.2% / 11.7%
     - 5.1% / 12.7%
   * - power of the workload, tile / top
     - 10.86 / 199.3 mW
     - 10.66 / 197.5 mW
     - 10.79 / 200.1 mW

The top's own spares cost it nothing measurable: a build of the same flow without them read
+7.8 ps setup and +10.5 ps hold in the route stage against +18.2 and +11.0 ps with them. The
tile's do. Its 42 spare flops hang on the ungated ``core_clk`` branch across the whole tile, which
before reached only the clock gates and the port registers by the north edge. That branch grew to
ten buffer levels, whose wires scale less than cells between the corners, so the port registers
(``in_data``, ``idle``, ``particle_ready``) came 36 ps before the mean arrival at SS and 21 ps
after it at FF. The particle port then has both the tile's worst setup path, ``particle_data[54]``
into ``in_data[54]`` through two hold buffers, and its worst hold path, ``particle_valid`` into
``idle``. Both stay positive at sign-off, and the tile's margins stand 10.9 and 2.9 ps below
release 1.3's for that reason. Clocking the spare flops from a tree of their own was not tried.
