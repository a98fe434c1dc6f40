Top routing: SRAM pins, pin stacks and hold at the tile pins
============================================================

Runs top-6 to top-10, on the routing stage of the top (``flow/cse_top/route.tcl``). Each later
run differs from the one before by the fix named in its section, and the commits that hold the
fixes are fbe7bfd and c5b732f.

SRAM pins off the M5 tracks (top-6)
-----------------------------------

Global routing ended without overflow, but detailed routing gave up after four rounds::

    [WARNING DRT-9910] 8640 violations are left after 4 rounds; this layout does not close.

Of the 8,640 violations, 8,457 lay within 0.1 um of an SRAM's west edge, on M4. The SRAM's pins
are 24 nm squares at that edge, and the SRAMs of a slot had their edges on three phases of the M5
tracks (48 nm pitch), because the pin group pitch of 11.36 um is no multiple of 48 nm. At the
phase of 8 nm each SRAM had about 280 violations, at 40 nm about 180, and at 24 nm under 10. The
floorplan now snaps every SRAM to the 24 nm phase, at most 24 nm from its place on the pin group.

The abstract's supply stripes (top-7)
-------------------------------------

With every SRAM on the good phase, detailed routing ran ten rounds between 3,700 and 5,200
violations without closing, and was stopped. Each SRAM had 156 of them, two at each of 79
read-data pins::

    violation type: Fixed Spacing
        srcs: net:_10486_ net:
        bbox = (25.6810, 85.3920) - (25.7520, 85.4160) on Layer M4

These are the pins whose edge lies 24 nm from one of the abstract's M4 supply stripes, which are
96 nm wide. M4 wants 72 nm beside metal wider than 25 nm, so the abstract breaks the rule by
itself, and every wire that lands on such a pin breaks it too. The flow and the sign-off now read
a copy of the abstract whose stripes start at 0.1 um, where the macro's M4 obstruction starts
(``flow/common/sram_view.py abstract``). The macro has no layout, so the GDS does not change, and
the grid still reaches the stripes through its M7 straps at 0.8 um and 4.98 um.

Pins under the grid's via stacks (top-8)
----------------------------------------

The next route closed at the SRAMs and left 29 violations, all shorts or spacing faults between
pins of the north and south edges on M5 and VSS. Where an M7 strap of the grid crosses the
outermost rail, its stack of vias down to M2 has an M5 pad at the die's edge, and the pin placer
had put pins there (``ahb_hprot[2]`` at x = 13.3 um under the strap at 13.5 um, for example). The
floorplan now keeps north and south pins 0.8 um clear of every strap.

Routed (top-9)
--------------

::

    [INFO DRT-0199]   Number of violations = 0.
    slow setup wns 35.3 ps tns 0.0 ps, hold wns 32.2 ps tns 0.0 ps
    fast setup wns 163.9 ps tns 0.0 ps, hold wns 9.3 ps tns 0.0 ps
    router violations 0, wiring faults 0

Flat timing (``make check-flat-timing``) then found one miss that the tile's timing views hide::

    flat func fast hold             -2.0 ps  scan_in[1] -> u_tile0/u_front.g_xy[1].u_mul.stage1_rows[0][0]$_DFF_P_/SI
    model func fast hold             8.3 ps  scan_in[1] -> u_tile0/scan_in[1]

The view of the tile reads hold at its input pins about 10 ps better than the tile's netlist and
parasitics do. The routing stage now repairs hold at the tile pins with 12 ps more uncertainty
than the specification's 8 ps, and gives them the 8 ps back before it reports.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - setup WNS, slow (ps)
     - hold WNS, fast (ps)
     - flat hold, fast (ps)
   * - top-6
     - 8,640 (stopped)
     - +2.0 at global route
     - +10.1 at global route
     - not run
   * - top-7
     - 3,700 to 5,200 (stopped)
     - -110.8 at global route
     - +10.0 at global route
     - not run
   * - top-8
     - 29
     - not extracted
     - not extracted
     - not run
   * - top-9
     - 0
     - +35.3
     - +9.3
     - -2.0

Every fast-corner hold figure here is an estimate, because the SRAM's paths are timed with its
typical view alone.
