Top clock tree: a trunk along the middle channel, and the root off the edge
===========================================================================

Runs top-13 (before), top-14 (a trunk placed by script) and top-17 (the builder's tree with its
root moved by script, which the flow keeps), each from a build folder of its own. Top-13 is the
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
came out up to 40 ps apart. ``repair_clock_tree`` changed nothing. The script then measures the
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

What the flow keeps (top-17)
----------------------------

The builder's own tree stays, built from the port in one call as before, and the script then
moves its root cell 17 um east into the middle channel, onto the VDD strap on M7 at 18.9 um,
which takes it out of the die's edge rows and away from the input stage. Every path of the tree
runs through the root, so the move shifts all arrivals alike (+17 ps at the tree stage). The
tree stays SLVT: LVT was tried only on the trunk, where it made every register 60 ps later, and
the port paths could not afford that.

Two more changes came out of the same runs. The route and ECO stages end with
``repair_routed_timing`` on the extracted routes, since extraction read the ``drain_ready``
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

Open: the top's clock is still the builder's tree below the root, and its SLVT cells were not
tried in LVT with it.
