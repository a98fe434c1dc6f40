Top static IR drop: where the drop is and what the grid does about it
=====================================================================

The specification allows 3% of static drop per rail, shared as 1% in the tile and 2% in the top.
The sign-off's power analysis runs at 0.70 V (its typical corner), so the top's budget is
14.0 mV on each rail, measured from the block's M9 straps, which the analysis takes as ideal
sources. Each attempt below was judged with ``signoff run signoff/cse_top.toml --only ir`` in
a folder of its own, on the routed top named.

Note that a run of the ``ir`` check alone gives the eight tiles no current (``u_tile*`` at 0 W in
its instance list), because the tile's power comes from the tile's own recorded sign-off, which
only a whole run reads. The attempts below are therefore measured on the top's own cells and the
SRAMs. The whole sign-off run at the end counts each tile with its 10.86 mW.

How the split is made
---------------------

``runs/ir_split.py`` reads the sign-off's ``ir/NET.voltage.csv``, ``ir/NET.current.csv`` and
``power/instances.tsv``. For each of the worst cells it follows the supply from the cell along
its rail to the nearest M7 strap, up that strap to the M8 strap that it joins, and along the M8
strap to the nearest via to M9. The drop in M7 and M8 is the current in the strap integrated
over its resistance along that path (0.401 ohm a square, as the sign-off's analysis uses, and
the grid's widths of 0.544 and 1.6 um). The rails' share is the cell voltage under the M7 strap
against the cell's own, and the rest is the stacks from M7 to the rails. M9 itself carries no
drop, because the analysis feeds the M9 straps whole. The path is the nearest one, not the only
one the current takes, so the split is a guide, not a second analysis.

Attempt 0: the grid of top-11 (top-13)
--------------------------------------

Top-13 is the layout of top-11, built again. The sign-off line::

    fail drop/VDD: 3.608 % (at most 2), 25.3 mV at clkbuf_0_core_clk (0.918, 121.23)

VSS dropped 1.37% (9.6 mV). The worst cells of VDD:

.. list-table::
   :header-rows: 1

   * - cell (x, y in um)
     - drop mV
     - rails
     - stacks
     - M7
     - M8
     - current within 10 um, mA
   * - clkbuf_0_core_clk (0.9, 121.2)
     - 25.26
     - 8.22
     - 3.70
     - 0.95
     - 12.38
     - 1.29
   * - hold23129 (6.0, 121.2)
     - 18.08
     - 1.04
     - 3.70
     - 0.95
     - 12.38
     - 1.80
   * - clkbuf_leaf_35 (14.4, 120.7)
     - 15.86
     - 5.65
     - 1.40
     - 0.41
     - 8.39
     - 1.28

Half of the drop is in M8. The mesh's M9 straps at the west end are VSS at 0.8 um and 10.8 um
(the extra strap meant for each end put its VSS at the west edge and its VDD in the middle of the
die, at 275 um), and the first VDD strap on M9 is at 32.4 um. Every cell west of it draws its
VDD along 30 um of M8. The rest is the clock tree's root, an SLVT BUFx24 in the die's edge rows
at x = 0.9 um, 5 um along the rails from the nearest VDD strap on M7, with the input stage and
its hold buffers around it.

Attempt 1: both nets on M9 at each end, root off the edge (top-14)
------------------------------------------------------------------

The grid script now puts a VDD strap on M9 at the west edge and a VSS strap beside the last VDD
strap at the east edge, so both nets lie within 11 um of every cell, and the clock root moved
into the channel at 18 um, under a VDD strap on M7 (``runs/top_clock_trunk.rst``)::

    fail drop/VDD: 2.1281 % (at most 2), 14.9 mV at u_input.bus_data[26]$_DFF_P_ (0.783, 127.71)

VSS dropped 1.56% (10.9 mV).

.. list-table::
   :header-rows: 1

   * - cell (x, y in um)
     - drop mV
     - rails
     - stacks
     - M7
     - M8
     - current within 10 um, mA
   * - u_input.bus_data[26] (0.8, 127.7)
     - 14.90
     - 6.29
     - 6.82
     - 1.71
     - 0.08
     - 1.45
   * - rebuffer32358 (0.4, 121.2)
     - 11.35
     - 3.52
     - 6.11
     - 1.64
     - 0.08
     - 1.32
   * - rebuffer15965 (4.7, 124.5)
     - 10.65
     - 1.31
     - 7.62
     - 1.64
     - 0.08
     - 1.89
   * - clkbuf_leaf_28 (209.5, 128.8)
     - 10.20
     - 5.47
     - 2.72
     - 1.91
     - 0.10
     - 0.90

M8 no longer counts. What is left is at the input stage, whose registers sit against the port
pins at the west end of the channel, 5 to 7 um from the nearest VDD straps on M7 (the SRAM grid's
at 5.9 um and the core grid's at 8.1 um): the rails and the stacks down to them.

Attempt 2: a VDD strap on M7 over the input stage (top-16)
----------------------------------------------------------

The grid script adds one VDD strap on M7 at x = 4.05 um, between the VSS strap at 2.7 um and the
SRAM grid's VDD strap at 5.9 um, which halves the input registers' distance to VDD and adds a
stack at every rail there. It keeps clear of the pins' first 2 um. The clock tree of top-16 is
the builder's with its root moved to 18.9 um (``runs/top_clock_trunk.rst``). The sign-off's
items::

    drop/VDD: 1.5769 % (at most 2), 11 mV at _28761_ (220.752, 120.69)
    drop/VSS: 1.7369 % (at most 2), 12.2 mV at clkbuf_8_1__f_core_clk (106.164, 86.4)

.. list-table::
   :header-rows: 1

   * - cell (x, y in um)
     - drop mV
     - rails
     - stacks
     - M7
     - M8
     - current within 10 um, mA
   * - VDD: _28761_ (220.8, 120.7)
     - 11.04
     - 6.23
     - 3.60
     - 0.57
     - 0.63
     - 0.76
   * - VDD: clkbuf_leaf_104 (175.4, 120.7)
     - 10.05
     - 3.34
     - 1.11
     - 1.39
     - 4.20
     - 0.75
   * - VSS: clkbuf_8_1__f (106.2, 86.4)
     - 12.16
     - 10.15
     - 1.44
     - 0.39
     - 0.18
     - 0.13

Both rails now meet the top's 14.0 mV: VDD 11.0 mV and VSS 12.2 mV, with 2.8 and 1.8 mV left.
The worst points have moved from the west edge into the channel and the slot channels, where
clock leaf buffers sit between two straps on M7. What is left there is mostly in the rails, so
the next lever would be denser straps on M7 over the channels, which M7's low use (4% after
global routing) would allow.

.. list-table::
   :header-rows: 1

   * - attempt
     - run
     - VDD
     - VSS
   * - 0, the grid of top-11
     - top-13
     - 3.61% (25.3 mV), west edge
     - 1.37% (9.6 mV)
   * - 1, both nets on M9 at each end, clock root off the edge
     - top-14
     - 2.13% (14.9 mV), west edge
     - 1.56% (10.9 mV)
   * - 2, VDD on M7 over the input stage
     - top-16
     - 1.58% (11.0 mV), channel
     - 1.74% (12.2 mV), slot channel

The whole sign-off of the clean clone of commit 2bd8fb6 (top-20, the layout of top-19), with the
tiles' current, reads::

    drop/VDD 1.3941 % (at most 2), 9.76 mV at u_tile4 (68.526, 41.397)
    drop/VSS 1.4756 % (at most 2), 10.3 mV at u_tile6 (345.006, 41.013)

The worst points are now the tiles' supply pins, where the tiles' current leaves the top's grid,
and the top's own cells lie below them.
