First whole sign-off runs
=========================

The tile
--------

The first whole run of ``signoff run signoff/cse_tile.toml`` (commit 1d2e175 with the flow changes
of fbe7bfd) failed one check of its own, ``structure``, on an unread input::

    FAIL  structure    5 of 6 items passed, 61 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": particle_data[47]

Bit 47 is the top bit of the z integer part, and the tile's word address holds z up to 7 in three
bits, because the top drops every particle whose z integer part exceeds 4. The input is now listed
with that reason. The second run passed every check but the record of its figures, which did not
exist yet, and left five rows of ``signoff/pending`` with nothing under them (coverage, power, IR
drop, DRC and LVS), which were removed. The run with ``--record`` (tile-5) then gave::

    SIGNOFF PASS cse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and a plain run on commit fb54dd7 gave ``SIGNOFF PASS cse_tile: 27 passed``, with the record within
its bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-5
   * - setup slack, func, SS
     - +19.0 ps
   * - hold slack, func, FF
     - +10.3 ps
   * - lines and branches covered
     - 100% and 100%
   * - mutants caught
     - 96.7% (all), 95.0% (control)
   * - power of the workload
     - 10.86 mW (2.01 mW of it clock)
   * - static IR drop
     - 0.58% (4.1 mV), against 1%
   * - DRC markers judged
     - 0 (15,902 in rules that stock blocks break too, not judged)
   * - clock insertion, SS
     - 229.4 ps, 11.1 ps of skew

The top
-------

The first whole run of the top (commit fb54dd7, with the ECO of the tile scan inputs) was stopped
after its ``lvs`` check, which found the four north tiles 60.48 um and the north SRAMs 33.6 um too
low in the GDS::

    fail gds/cells: 8 cells differ between the GDS and the database: u_tile0 (cse_tile) is not at its place in the GDS, ...

The GDS reader places row cells by their LEF outline but macros of class BLOCK by their origin, so
a mirrored block stood off its place by its height. The merge now moves each mirrored or turned
block onto its outline. The same run also failed ``crossings``, because the top's crossings had no
schemes, and they were listed.

The second whole run (with ``--record``) passed 23 checks. Routing, DRC, LVS and power passed too
but failed on the rows of ``signoff/pending`` that still stood for them, which were removed. Two
checks failed on the layout::

    fail port_buffers: 27 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 22 more
    fail drop/VDD: 2.9236 % (at most 2), 20.5 mV at hold22971 (0.621, 121.77)

All 544 cells over 2% of drop lie west of x = 8 um at the west end of the middle channel, where the
input logic and the clock tree's root sit, 10 um from the first M9 strap. The ECO now buffers every
signal port that meets logic, and the grid gets an M9 strap at each end of the die.

.. list-table::
   :header-rows: 1

   * - figure
     - second whole run of the top
   * - setup slack, SS
     - +38.5 ps
   * - hold slack, FF
     - +9.3 ps (estimate, SRAM typical view only)
   * - power of the workload
     - 200.3 mW, each tile at the 10.86 mW of its own run and each SRAM at 1.2 mW (estimates)
   * - static IR drop, VDD
     - 2.92% (20.5 mV), against 2%
   * - lines and branches covered
     - 99.4% and 98.3%
   * - DRC markers judged
     - 0, on 303 of 1,512 windows (270,629 in rules that stock blocks break too, not judged)

The third whole run of the top (top-11, commit 53af401, with ``--record``) passed every check but
one::

    SIGNOFF OPEN cse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 3.608 % (at most 2), 20.5 mV at clkbuf_0_core_clk (0.918, 121.23)

The ports are buffered now (``electrical`` passes with 13 of 13 items), but the drop rose from
2.92% to 3.61%. The grid of that run reports 14 VDD and 15 VSS pin shapes on M9: the added strap
at the west end carries VSS, and the worst point is now the clock tree's root buffer, which the
tree stage placed at x = 0.9 um beside the clock port. A pair of VDD and VSS straps at each end
(top-12) routed with one router violation left, and there was no time to mend it by ECO and run
the sign-off again, so the grid of top-11 stands and the drop stays open in ``signoff/pending``.
The next attempt should give the west end of the middle channel a VDD strap over the clock root,
or move the root buffer east of the first M9 strap.

.. list-table::
   :header-rows: 1

   * - figure
     - top-11
   * - setup slack, SS (func; shift)
     - +18.9 ps; +3.35 ns
   * - hold slack, FF
     - +10.0 ps (estimate, SRAM typical view only)
   * - clock insertion, SS, and skew
     - 422 ps, 38 ps (port registers 27 ps from the mean)
   * - power of the workload
     - 200.5 mW, 174.4 mW of it in the tiles and SRAMs (estimates)
   * - static IR drop, VDD
     - 3.61% (25.3 mV), against 2%
   * - DRC markers judged
     - 0
   * - placed cells, all levels
     - 337,643 (8 x 36,573 in the tiles and 45,059 at the top)
