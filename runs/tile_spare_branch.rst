Tile: the spare flops on a clock branch of their own
====================================================

In release 1.4 the tile's 42 spare flops (SDFHx1, two in each of 21 clusters) hung on the
ungated ``core_clk`` branch. Three leaf buffers of that branch drove spares beside the particle
port's registers, and the tile signed off at +8.1 ps setup and +7.4 ps hold, against +15.7 and
+10.3 ps for the build with spare pins and no spare cells (tile-12). Runs tile-18 to tile-34 move
the spares to a branch of their own, balance it, and look for the cause of the 3.3 ps between
release 1.3 and tile-12. All runs start from the same placement (the tile's RTL did not change in
base revision 1), and each was timed by the sign-off's slack check, the later ones with its clock
and electrical checks too.

The spares' branch
------------------

The tree stage now puts the spares' clock pins on a net of their own (``core_clk_spares``) behind
a kept buffer, ``clock_root_spares``. The tree builder treats that buffer as it treats a clock
gate: it builds a subtree on its output and joins it to the main tree where its latency fits,
which in the first build was the fourth buffer of the ungated branch, one whose other load leads
to the port registers. Two more steps follow.

* The spares' subtree is built again on its own, with at most two sinks within 5 um to a leaf.
  The builder's first subtree strung each leaf across several clusters 60 to 100 um apart, and
  spread the spares over 6 ps at SS, more than the other registers' whole spread.
* A chain of buffers from the ``core_clk`` port replaces the builder's join point, so that the
  spares share no clock cell with any other register. The chain grows until the spares reach the
  middle of the other registers' spread at SS, and its cells are then chosen one swap at a time to
  keep them inside that spread at both corners. The route stage swaps flavours of the branch again
  on the extracted wires, which keeps every cell's footprint and the routes.

The clock-tree check (``make check-clock-tree``) now reports the spares apart and fails the tile
when a spare arrives outside the others' spread at SS or FF, or when a clock cell's output net
holds a spare beside a port, bank-port or slice register. On release 1.4's tile (tile-18) it
fails both rules::

    fault: cse_tile: core_clk: clkbuf_leaf_3_core_clk drives 3 spare flops and 18 kept registers, such as spare_c00_flop_0 and idle$_DFF_P_
    fault: cse_tile: core_clk: clkbuf_leaf_9_core_clk drives 1 spare flops and 21 kept registers, such as spare_c05_flop_1 and in_data[0]$_DFFE_PP_
    fault: cse_tile: core_clk: clkbuf_leaf_11_core_clk drives 6 spare flops and 3 kept registers, such as spare_pins_flop_0 and in_data[40]$_DFFE_PP_
    fault: cse_tile: core_clk slow: spare flop spare_c07_flop_0/CLK at 216.5 ps, outside the other registers' 216.7 to 224.9 ps
    fault: cse_tile: core_clk slow: spare flop spare_c11_flop_0/CLK at 216.3 ps, outside the other registers' 216.7 to 224.9 ps
    check-clock-tree: FAIL

The bad case ``tests/cases/clock_spare_late.tcl`` (one spare's leaf buffer in RVT) fails it by
its own line::

    fault: cse_tile: core_clk slow: spare flop spare_c00_flop_0/CLK at 235.9 ps, outside the other registers' 223.8 to 230.6 ps

On the final tile the spares' branch leaves the rest of the tree at the clock port, and every
spare lies inside the others' spread::

    spare flops: no cell of their branch clocks a kept register; it leaves at the core_clk port
    spare flops                     42 pins,  204.2  205.9  208.0 ps, skew   3.8 ps
    other registers               8261 pins,  194.9  204.9  229.2 ps, skew  34.2 ps
      spare flops against it     0 of 42 outside the others' spread, +9.3 ps inside at the nearer edge
    spare flops                     42 pins,  126.5  127.5  128.8 ps, skew   2.3 ps
    other registers               8261 pins,  119.2  128.1  136.3 ps, skew  17.1 ps
      spare flops against it     0 of 42 outside the others' spread, +7.3 ps inside at the nearer edge

The spares check (``make check-spares-cse_tile``) first failed its mix on the new branch's cells,
which were named ``spare_clock_*``; they are now named outside the spares' pattern.

The picture below shows the clock tree of the routed tile of base revision 1. Each clock cell is
joined to its loads by straight lines, so the lines show the tree's connections and not its
routes. The main tree is drawn in blue, with its 212 cells as squares (the two clock gates in
green) and light lines to the other 8261 registers. The spares' branch is drawn in orange. It
leaves the ``core_clk`` port (the black triangle on the north edge) through the five chain stages
and ``clock_root_spares``, which lie within 5 um of the port and show as one clump of squares, and
reaches the 42 spare flops (red dots) through the 36 buffers of its subtree, whose 31 leaves sit
beside the clusters.

.. image:: ../doc/images/cse_tile_clock.png
   :alt: The tile's clock tree with the spares' branch, generated by make tile-clock-picture

Timing
------

Moving the spares alone did not bring the margins back (tile-19, tile-20). The particle port's
paths set both setup and hold, and they turned on the tree as a whole. Two changes to the main tree
did: a skew limit of 40 ps in place of 20 ps, of which the builder had kept all 20 ps back for
routing, and LVT in place of SLVT for the 16 buffers that lead to the ungated registers alone, so
that the port registers are clocked later at SS than at FF. A hold margin of 12.5 ps in the route
stage, in place of 12 ps, then lifted a scan hop in the lanes above the hold target.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, SS (ps)
     - hold, FF (ps)
     - worst setup path
     - worst hold path
   * - tile-18
     - release 1.4's tile, timed again
     - +8.1
     - +7.4
     - ``particle_data[54]`` to ``in_data[54]``
     - ``particle_valid`` to ``idle``
   * - tile-19
     - spares on their own branch, balanced on placement wires
     - +3.8
     - +8.6
     - ``particle_data[55]`` to ``in_data[55]``
     - ``particle_data[10]`` to ``in_data[10]``
   * - tile-20
     - and balanced again on the routed wires
     - +4.1
     - +8.7
     - as tile-19
     - as tile-19
   * - tile-21
     - and the ungated registers' buffers in LVT
     - +6.6
     - +9.6
     - ``particle_data[30]`` to ``in_data[30]``
     - a scan hop in the front end
   * - tile-22
     - tile-20 with the 40 ps skew limit
     - +13.0
     - +9.7
     - ``particle_valid`` to ``gap_count[3]``
     - ``particle_valid`` to ``idle``
   * - tile-23
     - both
     - +21.5
     - +10.0
     - a lane path (``sel_d2`` to ``wr_data[31]``)
     - a scan hop in the front end
   * - tile-25
     - both, hold margin 14 ps
     - +14.5
     - +12.5
     - ``particle_data[54]`` to ``in_data[54]``
     - a scan hop in lane 1
   * - tile-26
     - both, hold margin 13 ps
     - +15.2
     - +12.0
     - ``particle_data[55]`` to ``in_data[55]``
     - a scan hop in the front end
   * - tile-29
     - both, hold margin 13.5 ps
     - +15.3
     - +12.3
     - ``particle_data[55]`` to ``in_data[55]``
     - a scan hop in the front end
   * - tile-28
     - both, hold margin 12.5 ps (the committed flow)
     - +22.4
     - +10.4
     - a lane path (``sel_d2`` to ``wr_data[31]``)
     - a scan hop in lane 3 (``wr_addr[0]`` to ``e0_contrib[6]``)

Tile-24 and tile-27 tried a further option of the tree builder for useful skew, and their layouts
were byte for byte those of tile-22 and tile-26, so the flow does not use it. Tile-30 was the
committed flow built in the project's build folder, and its sign-off stopped in the clock check
when the disk filled. Tile-34 is the committed flow once the branch's cells were renamed (see
above), with the same cell choices and the same flow figures as tile-28, and the sign-off's slack,
clock and electrical checks pass on it: setup +22.4 ps, hold +10.4 ps at FF, and the sign-off's
own port-register skew at most 23.6 ps against its 34 ps (``in_data[20]`` at SS)::

    pass setup/func/SS: 0.022425 ns (at least 0), g_lane[6].u_lane.sel_d2$_DFF_P_/QN to g_lane[6].u_lane.wr_data[31]$_DFF_P_/D
    pass hold/func/FF: 0.01037 ns (at least 0), g_lane[3].u_lane.wr_addr[0]$_DFF_P_/QN to g_lane[3].u_lane.e0_contrib[6]$_DFF_P_/SI
    pass port_skew/func/SS/core_clk: 0.023588 ns (at most 0.034), in_data[20]$_DFFE_PP_/CLK at 0.2282, mean 0.2046; 0 of 981 port registers over

The hold figure of tile-28 stands 0.07 ps above the target, and the hold margin behaves unevenly:
12, 12.5, 13, 13.5 and 14 ps gave setup of +21.5, +22.4, +15.2, +15.3 and +14.5 ps, because each
margin gives another set of hold cells on the particle inputs. Any later change of the tile can
move both figures by several ps (see below).

Port registers against the mean
-------------------------------

The figures below are the clock arrivals of the 65 particle-port and status registers
(``in_data``, ``idle``, ``particle_ready``), midway between early and late arrival, against the
mean of all registers, on the router's extraction as the clock-tree check reads them.

.. list-table::
   :header-rows: 1

   * - build
     - SS
     - FF
   * - release 1.3 (tile-31)
     - +0.8 to +6.1 ps
     - +3.3 to +4.3 ps
   * - spare pins, no spare cells (tile-32)
     - +2.1 to +4.2 ps
     - +1.9 to +4.9 ps
   * - release 1.4 (tile-18)
     - -5.3 to -1.3 ps
     - -1.8 to +1.6 ps
   * - spares' own branch (tile-20)
     - -4.0 to -3.0 ps
     - +0.7 to +2.8 ps
   * - committed flow (tile-28)
     - +17.0 to +24.2 ps
     - +3.2 to +8.2 ps

The record of release 1.4 put these registers 36 ps before the mean at SS and 21 ps after it at
FF. Those figures are not offsets from the mean: 35.8 ps is the gap in the sign-off's setup path
between the reference register's late arrival (241.1 ps) and ``in_data[54]``'s early arrival
(205.3 ps), derates and all. The sign-off's own clock check placed ``in_data[7]`` 4.0 ps before
the mean at SS in that build. In the committed flow the port registers use 24 of the 30 ps that
the clock-tree check allows them.

The 3.3 ps between release 1.3 and tile-12
------------------------------------------

Between release 1.3 (commit 1e407d2) and tile-12 (commit ad123da) the tile's sources changed only
by the spare pins: two inputs and two tied outputs in the RTL, their budgets in the functional
constraints, their places on the east edge, and a scan-stitch rule that keeps tie cells under
dont_touch. The tree stage's 12 ps hold margin dates from before release 1.3, and the flow margins
of ``flow_margins.rst`` are the top's. Both commits were built again with today's tools from their
own sources (tile-31, tile-32) and gave their recorded figures exactly.

.. list-table::
   :header-rows: 1

   * - run
     - setup, SS
     - hold, FF
     - synthesis
   * - tile-31, release 1.3
     - +19.0 ps, ``particle_valid`` to ``idle``
     - +10.3 ps, ``scan_in[1]`` to a front-end flop's SI
     - 33,805 cells, worst slack +17.6 ps
   * - tile-32, tile-12's commit
     - +15.7 ps, ``particle_valid`` to ``gap_count[3]``
     - +10.3 ps, ``particle_valid`` to ``gap_count[1]``
     - 33,509 cells, worst slack -6.2 ps
   * - tile-33, tile-12's commit without the spare pins' budgets
     - +6.4 ps, ``particle_data[60]`` to ``in_data[60]``
     - +10.8 ps, a flop-to-flop path in the front end
     - netlist differs from tile-32's

Tile-33 takes out the four budget lines of the spare pins alone. They time no path (the inputs
are unread and the outputs tied), yet the netlist changed and setup fell by 9.3 ps. The spare pins
changed the netlist in the same way: synthesis gave 296 cells fewer and its own worst slack moved
by 24 ps, and placement, tree and hold cells followed. The 3.3 ps is therefore the spare pins
themselves, through the layout that they lead to, and no margin was found to take back. The same
swing is why the particle port's figures moved by up to 9 ps between builds that change no path.

The top's spare flops
---------------------

The top was built again on the committed tile with base revision 1's RTL (its first ECO stage
stopped when the disk filled and was run again), and its routed layout was read by the clock-tree
check, which reports the top's spares without judging them. The 188
``core_clk`` spares arrive inside the other registers' spread on the routed wires (364.6 to
386.5 ps against 363.9 to 387.8 ps at SS, 237.7 to 257.8 against 237.6 to 259.7 ps at FF), by
0.7 and 0.1 ps at the nearer edge, but the tree stage's estimate put them 3.9 ps past the latest
other register at SS. Ten leaf buffers drive spares beside registers on port paths, among them
``u_input.port_data``, the reset synchronisers, ``tile_rst_n`` and the bus slave's ``hreadyout``
(``fabric_clk``). The top's spares therefore do not meet the tile's rule, and the top's flow was
not changed.

What the wider tile tree costs the top
--------------------------------------

The 40 ps skew limit and the late port registers widen the tile's own spread of arrivals from 8.7
to 34.2 ps at SS and from 6.3 to 17.1 ps at FF, and its timing model's earliest and latest
register move apart with it (45 ps at SS at the top, against 20 ps with release 1.4's tile). The
top's clock-tree check, which the top's flow passed before, now fails its slot rule at FF::

    slot 2: tile pin 129.0, its registers 237.8 to 260.1, bank SRAMs 233.0 to 241.3 ps, banks lead by -3.5 ps (latest to earliest) and 12.3 ps (mean to mean)
    fault: cse_top: core_clk fast: a bank SRAM of slot 2 is clocked at 241.3 ps, not ahead of its tile's earliest register at 237.8 ps
    fault: cse_top: core_clk fast: a bank SRAM of slot 6 is clocked at 241.2 ps, not ahead of its tile's earliest register at 237.8 ps

The tile's earliest registers now come about 9 ps before its mean at FF, where the top's 35 ps
SRAM advance was set against a tile whose registers spread over 6 ps. This is not met: either the
tile's skew limit comes down (which gives back part of the setup), or the top's advance is set
again from the new tile model, which is the top's flow.

The project's flat timing of that top also fails hold at FF by 2.5 ps on the top's particle inputs
(``particle_data[34]`` to ``u_input.port_data[34]``, flat view, both modes), where the tile model's
view reads +0.1 ps. Flat timing takes the inputs' reference register among all registers, the
tiles' included, so the tile's new spread moves it. The same top also holds base revision 1's RTL
changes, and no build separated the two causes.

Not checked
-----------

* The whole sign-off of the tile was not run; tile-34 ran the slack, clock and electrical checks.
  The hand-off views, flat timing, the SLVT share and the top's sign-off were not run on the new
  tile.
* The tile's hold target is met by 0.07 ps.
* No metal change has used a spare flop on the new branch, and no check traces a scan chain that
  passes between the spares' branch and the rest of the tree.
