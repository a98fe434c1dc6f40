Top clock tree: a trunk along the middle channel
================================================

Runs top-13 (before), top-14 (a trunk placed by script), top-17 (the builder's tree with its
root moved by script, which release 1.0 keeps) and top-22 to top-28 (the trunk again, which the
flow now keeps), each from a build folder of its own. Top-13 is the
layout of commit 53af401, built again on efa6dd3. Figures are the flow's clock reports, at
placement parasitics for the tree stage and extracted after routing, and the sign-off's slack
check where named.

Cause
-----

The stock tree builder started at the ``core_clk`` port and put its root, an SLVT BUFx24, at
x = 0.9 um beside the port. That cell and the leaf buffers and hold buffers around it were the
static IR hot spot of top-11 and top-13 (25.3 mV of VDD at ``clkbuf_0_core_clk``). The builder
also chose every level of the tree itself, with nothing taken from the floorplan.

The trunk (top-14)
------------------

The trunk runs east along the middle channel, which carries the particle bus and the drain
chain between the two SRAM rows. It is placed by the script, every cell under a VDD strap on M7,
in the channel and clear of the die's edge rows:

============================  =============  ==============================================
cell                          x (um)         drives
============================  =============  ==============================================
``clock_root``                18.1           ``clock_repeater``
``clock_repeater``            147.5          ``clock_centre``
``clock_centre``              277.3          ``clock_west``, ``clock_east``, the drain's gate
``clock_west``                136.9          ``clock_tap_0``, ``clock_tap_1``
``clock_east``                417.7          ``clock_tap_2``, ``clock_tap_3``
``clock_tap_0`` to ``_3``     66.0 to 482.5  the column's tiles, SRAMs, feeder gates, registers
============================  =============  ==============================================

Every tap lies 470 um of trunk from the root, so the taps arrive within 7 ps of each other.
Below the taps the tree builder builds one tree for each column, after it has built the trees
below the nine clock gates, so that it sees the time behind each gate. The trunk's nine cells are
SLVT BUFx24; with LVT BUFx16f in their place every register of the top came 60 ps later, because
the whole top waits for the tiles' own insertion below their pins. The trees below the taps are
LVT.

The builder balances each column's tree alone, and the four columns and the drain's gated tree
came out up to 40 ps apart. The tool's tree repair changed nothing. The script then measures the
median register of each branch and puts BUFx4f cells ahead of the early taps and the drain's
gate until every branch is within 8 ps of the latest (three rounds).

Tried and dropped: hanging every gate on the centre with no gate trees built first (skew 299 ps,
because a gate's tree was then balanced without its arrival); one tree from the centre for
everything (skew 44 ps, mean 560 ps); the builder's own upper tree from the root to the four
taps (skew 62 ps, and the taps came later than through the trunk).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-13, stock tree
     - top-14, trunk
     - top-17, stock tree, root moved
   * - tree stage, slow: register insertion (ps)
     - 433.6 to 449.2, mean 441.5
     - 533.3 to 546.3, mean 540.3
     - 453.3 to 469.1, mean 458.2
   * - tree stage, skew slow / fast (ps)
     - 15.6 / 17.9
     - 13.0 / 23.9
     - 15.8 / 30.4
   * - tree stage: SRAM clock pins against the registers' mean, slow (ps)
     - -28.3 to -13.3
     - -33.6 to -5.5
     - -28.0 to -15.0
   * - tree stage: SRAM clock pins against the registers' mean, fast (ps)
     - -20.3 to -7.9
     - -16.9 to +4.0
     - -31.6 to -2.7
   * - routed, slow: register insertion (ps)
     - 387.8 to 413.9, mean 405.0
     - 494.6 to 514.1, mean 503.0
     - 413.1 to 433.2, mean 422.8 (after the ECO)
   * - routed, skew slow / fast (ps)
     - 26.1 / 21.6
     - 19.5 / 20.0
     - 20.1 / 21.5
   * - root cell
     - BUFx24 SLVT at x = 0.9 um
     - BUFx24 SLVT at x = 18.1 um
     - BUFx24 SLVT at x = 18.9 um
   * - sign-off setup at SS, func (ps)
     - +18.9 (top-11)
     - -31.9, 157 endpoints, all port paths
     - +11.7

The trunk costs about 100 ps of insertion. The port budgets count from the register nearest the
mean clock arrival, and at 5% on-chip variation every port path pays that share of the clock
paths that it does not share with that register, so the sign-off failed 157 endpoints of the
particle and drain ports, by up to 31.9 ps, where the flow had read +0.8 ps. The trunk was
therefore not kept.

The builder's tree with its root moved (top-17, released in 1.0)
----------------------------------------------------------------

Release 1.0 kept the builder's own tree, built from the port in one call, and the script then
moves its root cell 17 um east into the middle channel, onto the VDD strap on M7 at 18.9 um,
which takes it out of the die's edge rows and away from the input stage. Every path of the tree
runs through the root, so the move shifts all arrivals alike (+17 ps at the tree stage). The
tree stays SLVT: LVT was tried only on the trunk, where it made every register 60 ps later, and
the port paths could not afford that.

Two more changes came out of the same runs. The route and ECO stages end with a repair on the
extracted routes (the hook ``repair_on_routes``), since extraction read the ``drain_ready``
paths 8 to 12 ps worse than the global routes. The flow also times the core clock's ports 25 ps
tighter than the sign-off (``port_margin`` in ``constraints/cse_top.func.sdc``): the sign-off
picks its reference register at each corner alone, and in top-14 and top-15 it lay up to 60 ps
later than the input registers, so that paths the flow read as met missed at the sign-off. With
the margin the sign-off's setup at SS is +11.7 ps and hold at FF +9.5 ps (an estimate, as the
SRAM has a typical view only) on top-17.

The trunk again, with the port margin (top-22)
----------------------------------------------

After the release, the trunk of top-14 was built once more on the flow of commit 29a7245, with
the 25 ps port margin, the repair on extracted routes and the 35 ps SRAM advance, in a build
folder of its own, and judged with ``signoff run --only slack,clocks``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.00331 hold_slack_ns=0.009685

``make check-clock-tree`` passes on it too. The routed trunk reaches the top's registers at 491.1
to 530.8 ps at SS (mean 511.5 ps, skew 39.7 ps) and 310.0 to 353.7 ps at FF (skew 43.7 ps): the
branches that the script balanced within 8 ps at the tree stage moved apart in routing. So the
trunk now passes the sign-off's timing, with +3.3 ps of setup against the kept tree's +40.7 ps.
It was not taken into the release, because a whole clean sign-off of it was not run; the next
step is to balance the branches on routed parasitics.

The trunk balanced on the routed wires (top-23 to top-28)
---------------------------------------------------------

Each run below is one build of the top from the tree stage on, in a build folder of its own on
the flow of commit cff869c with the changes named, judged with ``signoff run --only
slack,clocks``, ``make check-flat-timing`` and ``make check-clock-tree``. Commit ca45c08 holds
the flow of top-28.

Top-23 added a balancing step to the route stage: on the extracted routes it measures each
column's registers, the drain's gate and each tile (its clock pin plus the middle of its model's
insertion delay), puts delay buffers ahead of the early branches and routes the changed nets
again. It also found that the tree stage's own balancing overshot: a buffer adds about 17 ps, and
with a tolerance of 8 ps the branches overtook each other for all six rounds, which raised every
register by about 20 ps. The tolerance is now 10 ps. The sign-off passed, but flat timing failed
by 35.4 ps: the tiles' registers came 20 to 50 ps after the top's, because the builder landed the
tile pins late on the taps' trees, and flat timing counts the port budgets from the mean of all
registers, most of them in the tiles.

Top-24 gave the tiles drivers of their own, one for each column beside the tap and fed from the
west and east drivers, and balanced tiles and top registers together on the routed wires. Skew
fell to 24 ps, but the sign-off failed 33 particle inputs by up to 8.8 ps, each behind up to
seven hold buffers, while the sign-off read their hold at the fast corner at 24 to 38 ps. The
cause was the port budgets' reference register. The layout tool counts a cell's clock pins among
the registers unless its Liberty marks it as a macro, which the SRAM's does not, so the flow took
an SRAM clock pin, 36 ps ahead of the registers, where the sign-off took a register::

    flow reference    g_slot[4].g_bank[7].u_bank.u_sram.u_macro/rclk
    sign-off (SS)     u_drain.slot_data[6][67]$_DFF_P_/CLK

Top-25 reads the SRAM through a view that marks it as a macro
(``build/views/fakeregfile_128x64.macro.lib``, from ``flow/common/sram_view.py``), in every
stage of the top and in flat timing. The flow then reads the ports as the sign-off does, pads
them less, and the sign-off's setup rose to +31.1 ps. Flat timing still failed hold at the
drain's outputs by 0.7 ps: it counts them from a tile's register, which shares only the trunk
with the drain's output registers and comes about 17 ps after the top's registers at the fast
corner. The flow read the same path at +32.3 ps.

Top-26 asks 40 ps more hold at the drain's outputs in the flow (``drain_hold_margin``). Flat
timing passed, but the clock check failed: a bank SRAM of slot 7 came 0.0 ps ahead of its tile's
earliest register. The SRAMs hang on the taps, so balancing the taps against the tiles moves
them too. Top-27 adds a last round that delays each tile driver whose tiles lead their SRAMs by
less than 10 ps. It passed every check, but seven of its thirteen trunk cells stood under M7
strap pieces that end at the tiles, not under the straps that cross the channel. Top-28 places
them under the crossing straps, which moved them by up to 6.3 um, and repairs setup once
more behind hold at the tree stage, where the particle inputs missed by 0.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-21 (release 1.0)
     - top-23
     - top-24
     - top-25
     - top-26
     - top-27
     - top-28
   * - sign-off setup, SS (ps)
     - +40.7
     - +6.1
     - -8.8
     - +31.1
     - +25.8
     - +25.8
     - +11.3
   * - sign-off hold, FF (ps, estimate)
     - +10.8
     - +10.6
     - not read
     - +9.3
     - +3.8
     - +5.0
     - +7.5
   * - flat setup / hold (ps)
     - +14.0 / +10.3
     - -35.4 / -9.4
     - -9.3 / -1.4
     - +14.0 / -0.7
     - +14.0 / +7.4
     - +14.0 / +10.3
     - +6.1 / +10.3
   * - routed skew of the top's registers, SS / FF (ps)
     - 21.3 / 19.7
     - 26.7 / 36.7
     - 24.4 / 28.1
     - 27.4 / 28.8
     - 30.7 / 35.1
     - 30.7 / 35.1
     - 16.4 / 16.3
   * - mean insertion of the top's registers, SS (ps)
     - 412.4
     - 506.4
     - 482.9
     - 478.3
     - 489.3
     - 489.4
     - 518.5
   * - least bank SRAM lead over its tile, SS (ps)
     - 13.1
     - not read
     - not read
     - 0.4
     - -0.4
     - 10.2
     - 11.3
   * - placed cells of the top
     - 41,219
     - 40,625
     - 40,794
     - 40,295
     - 40,515
     - 40,998
     - 45,417

Top-28 is the flow of commit ca45c08. Against the released tree it has three quarters of the
skew, but 106 ps more insertion, and with 5% variation on the longer paths that the port
registers do not share with the reference register its sign-off setup is 29 ps lower. Its route
stage put in 7,431 hold buffers on global routes, against 3,545 for top-21; the worst endpoints of
that repair were scan inputs of the drain's registers. Which paths took the rest was not read. The trunk's cells
stay SLVT BUFx24: with LVT in their place every register of top-14 came 60 ps later.

Tried at the tree stage and dropped: the tiles joined to their taps' own nets after the trees
were built, where the tiles' registers came at about 555 ps and the taps' at about 400 ps, and
the tiles hung straight on the west and east drivers, where the far tiles came 123 ps after the
near ones on the unbuffered wires.

The whole sign-off of the trunk (tile-9, top-29)
------------------------------------------------

A fresh clone of commit ca45c08, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record``. Its summary::

    build                  PASS    348 s
    signoff-cse_tile       PASS    757 s  SIGNOFF PASS cse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    signoff-cse_top        PASS   1857 s  SIGNOFF PASS cse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat-timing            PASS     41 s
    clock-tree             PASS      9 s
    12 passed, 0 failed

The tile's GDS is the same as tile-8's, and the top's final DEF the same as top-28's, byte for
byte. ``runs/signoff.csv`` holds the recorded figures, and ``trunk_signoff_excerpts.rst`` the
worst paths of each mode, the drop lines and the DRC and LVS items. The top's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - top-21 (release 1.0)
     - top-29
   * - sign-off setup at SS, func / shift (ps)
     - +40.7 / +2,720
     - +11.3 / +2,471
   * - sign-off hold at FF (ps, estimate)
     - +10.8
     - +7.5
   * - flat setup / hold (ps)
     - +14.0 / +10.3
     - +6.1 / +10.3
   * - top registers at SS: insertion, skew (ps)
     - 397.4 to 418.7, 21.3
     - 508.1 to 524.4, 16.4
   * - top registers at FF: insertion, skew (ps)
     - 256.3 to 275.9, 19.7
     - 324.4 to 340.7, 16.3
   * - port registers, farthest from the mean at SS (ps)
     - -10.7
     - +5.9
   * - bank SRAM lead over its tile, least at SS (ps)
     - 13.1
     - 11.3
   * - static drop, VDD / VSS
     - 1.39% / 1.48%
     - 1.39% (9.76 mV) / 1.51% (10.5 mV)
   * - power of the workload (mW)
     - 199.6
     - 201.5
   * - SLVT share, top's own cells / flat
     - 11.1% / 11.5%
     - 8.75% / 11.14%
   * - placed cells of the top
     - 41,219
     - 45,937

The worst setup path of the top now runs from tile 6 into its feeder's free count, at +11.3 ps; the worst hold path is a particle input at +7.5 ps. The drop's worst VSS point moved to
a leaf buffer of the east tap's tree. ``make ci`` on ca45c08 passed 19 steps and failed one: the
top's equivalence check stopped as uncheckable, because the checker runs in a folder of its own
and the SRAM's macro view was named by a relative path. Commit 1989a58 gives the checker the
views' real paths, and ``make ci`` on it passed 20 steps, 0 failed.
