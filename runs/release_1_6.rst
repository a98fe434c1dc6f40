Release 1.6: base revision 1
============================

Release 1.6 is base revision 1 of both levels, a new set of all masks at the same clock, outline,
limits and targets. It takes metal revision 2's two fixes into the RTL as ordinary source, restarts
the metal revision at 1 (ID 0x4353_4511), and takes back the timing margins that base 0 gave away
where their causes could be found. The plan's sections "Base revision 1" and "Metal-only changes"
describe it, and the design review's rows G1 to G5 are its review.

Function
--------

Commit 86113b3 writes F1 and F2 as a designer would. The status request register takes
``fabric_alive & ~ack_sync`` with no hold term, so the request falls while the fabric side is in
reset. PARTICLES and DROPPED count from the same register stage of the particle input, so a clear
in any cycle makes both miss the same transfers; PARTICLES counts one cycle later than in release
1.4. The stuck-at check of the new logic (``make check-stuck-at``, ``checks/stuck_at/README.rst``)
proves each of the 28 stuck-at faults in the cones of the request and the accepted register
testable with every register a scan cut, and fails on release 1.5's spare-cell form of F1, whose
OA211 gate takes ``fabric_alive`` on both OR pins.

The bench takes release 1.5's checks in as ordinary tests and makes both sweeps stronger
(``runs/release_1_6_bench.rst``). ``make check-release-1-4-bench`` patches a copy of ``rtl/`` back
to release 1.4 and requires the F1, F2 and ID checks to fail there by their own messages and to
pass on ``rtl/``. The 20 mutants of the changed lines are all killed but one, the request without
reset, which a formal proof of the status pair shows equivalent at the register slave.

Tile: the spare flip-flops' own branch
--------------------------------------

The 42 spare flip-flops hang on a branch of their own from the clock port, and no clock cell that
drives them drives a port, slice or bank-port register (``runs/tile_spare_branch.rst``, picture
``doc/images/cse_tile_clock.png``). The branch alone left the tile at +4.1 ps (tile-20). The tile
reached its targets with three changes to the main tree: a skew limit of 40 ps instead of 20, LVT
buffers for the ungated registers, and a route-stage hold margin of 12.5 ps (tile-28 and tile-34,
+22.4 / +10.4 ps against +15.7 / +10.3 ps). The 3.3 ps between release 1.3 and tile-12 is the
spare pins themselves: both rebuild exactly with today's tools, and the spare pins are the only
tile change between them.

.. list-table::
   :header-rows: 1

   * - port registers against the tile's mean
     - SS
     - FF
   * - release 1.4 (tile-18)
     - -5.3 to -1.3 ps
     - -1.8 to +1.6 ps
   * - base revision 1 (tile-34)
     - +17.0 to +24.2 ps
     - +3.2 to +8.2 ps

The tile's wider spread (34 ps at SS) moved its earliest register about 10 ps ahead of its mean,
and the bank SRAMs of several slots then came after their tile's earliest register, which the
clock-tree check fails. The SRAM clock advance went from 35 to 45 ps (top-69, six slots still up
to 6.9 ps late at FF), 55 ps (top-70, one slot 0.1 ps late) and 60 ps (top-71, every slot ahead),
with the tile's read-data hold budget lowered to match, 135 ps after the clock. The write path
then takes 10 ps more than the tile's budget gives the top, out of about 270 ps to spare.

The top's spare flip-flops keep the ungated ``core_clk`` branch. They do not meet the tile's rule
there: ten leaf buffers drive a spare beside a port register, and on the integration build two of
186 came 1.7 ps outside the other registers' spread at SS. This is listed as open.

Top: the drain path at its cause
--------------------------------

Release 1.4's worst setup path ran 144 um from ``u_drain.ready_seen`` to ``drain_data[40]``'s
register (+16.1 ps, top-62). Two builds each undid one of the changes between top-49 and top-50.

.. list-table::
   :header-rows: 1

   * - run
     - change undone
     - top setup at sign-off
     - worst drain path
   * - top-62
     - none (release 1.4)
     - +16.1 ps
     - +16.1 ps, ``ready_seen`` to ``drain_data[40]``
   * - top-63
     - tile gap back to 1.188 um
     - +46.9 ps
     - +55.2 ps, ``ready_seen`` to ``drain_data[114]``
   * - top-64
     - outputs' 46 ps hold margin
     - +45.2 ps
     - +45.7 ps, ``ready_seen`` to ``drain_data[12]``

Both recover the path, so neither change is its cause. The placer spreads the output FIFO's 1,677
registers 155 um along the middle channel with its control at the west end, and the head select,
which waits for the pop, reaches whichever output register lies furthest; any change elsewhere
moves that distance. The FIFO now stands in bit slices beside the drain ports
(``flow/cse_top/drain_slices.tcl``), within 29 x 68 um and about 50 um of its control. No RTL
changed, so the FIFO pops as before and its depth of 13 stands. Top-65 tried an RTL change that
reads two candidate entries from registered pointers; the path then ran from ``rd_next`` at +8.4
ps in the route stage, and it was dropped.

With the slices the next paths were the drain and particle inputs, slowed by hold cells. On
top-67 ``drain_ready`` carried three hold cells (88 ps at SS) with 28 ps of hold to spare, and on
top-66 ``particle_data[67]`` six cells on a branch off its worst hold path. The ECO stage's trim
now reaches every hold cell behind each input (``runs/input_hold_cells.rst``, trim-1). Release 1.4's
flow also timed the outputs' hold 46 ps later, because flat timing then took its reference 46 ps
after the top's mean at FF. With base revision 1's tile and a 60 ps SRAM advance, flat timing read
every core input's hold 11.0 ps below the top's own view (top-71), so the flat reference now lies
before the top's mean. The flow now times the core inputs' hold 12 ps earlier, scan inputs
included, and the outputs' hold with no margin (top-72, top-73). Flat timing then read the outputs'
setup 19.9 ps below the top's own view (``drain_valid`` at -0.6 ps, top-73), so the flow times the
core outputs 20 ps tighter as well, and a clock buffer that the tree builder put in the strip north
of the tiles lay 21.2 um from every spare cluster, so clusters stand along that strip too. On that
build (top-74) every project check passed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result on the integration build
   * - top-69
     - SRAM advance 45 ps
     - clock-tree check fails, six slots' SRAMs up to 6.9 ps after their tile's earliest register at FF
   * - top-70
     - SRAM advance 55 ps
     - clock-tree check fails, slot 2 by 0.1 ps at FF
   * - top-71
     - SRAM advance 60 ps, trim of every hold cell
     - clock tree passes; sign-off slack +43.2 / +2.2 ps; flat timing fails, ``drain_ready`` hold -10.6 ps
   * - top-72
     - inputs' hold 12 ps earlier in the flow, outputs' margin 0
     - flat timing fails, ``scan_in[33]`` and ``scan_in[34]`` at +2.09 and +2.08 ps
   * - top-73
     - scan inputs take the margin too
     - flat setup -0.6 ps on ``drain_valid``; spare reach 21.2 um
   * - top-74
     - outputs 20 ps tighter in the flow, clusters along the north strip
     - every project check passes

Ports' hold margin
------------------

``doc/plan.rst`` ("Port hold margin") sets 2.1 ps beyond the 8 ps uncertainty, the largest loss
on record (top-53). The ECO stage's trim keeps it at the sign-off's extraction, and the project's
flat timing judges every port against it (runs porthold-1 to porthold-7, trim-1).

Trial metal change
------------------

``make trial`` flips all four metal-revision bits on base revision 1's routed top with every
other net held, and ``make trial-frozen`` runs the sign-off's frozen check on it with V2 to M9,
the base layers, the pins and the outline kept (``runs/trial_metal_change.rst``). Every tie pair
now stands in the row of the cell that reads its bit, and the metal-revision check fails on release
1.4's placement of bit 1.

Clean-checkout runs
-------------------

The whole sign-off of a clean checkout of 1f0fabd (``make signoff SIGNOFF_ARGS=--record``) gave
``SIGNOFF PASS cse_tile`` (26 passed, tile-35) and ``SIGNOFF PASS cse_top`` (28 passed, top-75), with
24 steps passed and 0 failed in 59 minutes: the 15 own checks, the tile's Liberty check and the
trial's four checks and frozen sign-off. Its layouts are byte for byte those of the integration
build top-74. The first clean sign-off, of bcbe61f, failed the tile's gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics checks::

    ERROR: Cannot add cell `\\clock_chain_spares0' because a signal with the same name was already created

The tile's spares' chain had a cell and a net of one name. 1f0fabd names the nets
``core_clk_spares_chain<n>``; the tile's placement and the top were unchanged. The excerpts of
the sign-off reports are in "Release 1.6: excerpts of the sign-off (tile-35, top-75)".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
     - release 1.6
   * - tile's sign-off setup at SS / hold at FF
     - +19.0 / +10.3 ps
     - +8.1 / +7.4 ps
     - +22.4 / +10.4 ps
   * - top's sign-off setup at SS / hold at FF (estimate)
     - +19.2 / +11.1 ps
     - +16.1 / +0.03 ps
     - +27.3 / +4.5 ps
   * - top's worst setup path
     - not kept here
     - ``ready_seen`` to ``drain_data[40]``
     - ``drain_ready`` to ``drain_data[108]``
   * - flat timing, setup / hold
     - +13.2 / +10.3 ps
     - +15.8 / +4.0 ps
     - +14.8 / +2.9 ps
   * - tile's insertion / skew at SS
     - not kept here
     - 222 / 8.7 ps
     - 204.6 / 33.4 ps
   * - top's insertion delay at SS, mean of its registers
     - 389.0 ps
     - 376.5 ps
     - 414.4 ps
   * - IR drop of the top
     - 1.42% / 1.48% (VDD / VSS)
     - 1.49% / 1.54% (VDD / VSS)
     - 1.55% (worst rail)
   * - power of the workload, top
     - 199.3 mW
     - 200.0 mW
     - 201.5 mW
   * - placed cells, tile / top
     - 36,573 / 40,050
     - 36,916 / 41,207
     - 37,012 / 42,473
   * - spare clusters, tile / top
     - none
     - 21 / 94
     - 21 / 113
   * - SLVT share, tile / top / flat
     - 11.5% / 11.1% / 11.5%
     - 5.1% / 12.8% / 6.05%
     - 5.07% / 10.36% / 5.74%
   * - coverage of the top, lines / branches
     - not kept here
     - 99.4% / 98.3%
     - 99.4% / 98.3%

The top's worst setup paths now run from the ``drain_ready`` port at the east edge (x = 551.2 um,
y = 110.0 um) through the output registers' load enable into the slices' output registers, which
stand in the block between x = 519 and 550 um (+27.3 to +28.5 ps, the five worst). The drain's
``ready_seen`` paths no longer appear among the top's worst. The next group is the reset's
recovery paths (+175 ps). At FF the worst hold is the fabric clock's bus inputs (``scan_in[35]``
+4.5 ps, ``ahb_haddr[6]`` +5.0 ps).

Layout pictures: ``doc/images/cse_top_final.png`` and ``doc/images/cse_tile_final.png`` (top-75 and
tile-35), and the tile's clock tree with the spares' branch, ``doc/images/cse_tile_clock.png``
(``make tile-clock-picture``).

Not run or unmet
----------------

* ``make ci`` was not timed with nothing else running on this release.
* The top's spare flip-flops do not meet the tile's branch rule (6 of 224 outside the others'
  spread at SS by up to 3.8 ps, 8 at FF by up to 0.5 ps, and shared leaf buffers); they keep the
  ungated branch.
* The tile has not been taken through a change in metal alone.
