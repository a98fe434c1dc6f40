Charge-spreading engine: integration notes
==========================================

The engine is delivered as one hard block, ``cse_top``, for ASAP7. It contains eight instances
of the hard tile ``cse_tile`` (``u_tile0`` to ``u_tile7``), 72 SRAM macros (``fakeregfile_128x64``,
eight accumulator banks and one particle feeder for each tile) and the top's own logic. You place
it as a macro in a quadrant of the node chip and connect its particle, drain, frame control,
AHB-Lite and scan ports, two clocks, two resets and its supply. The ports and registers are
specified in ``interface.rst``, and the function in ``plan.rst``.

Both levels are routed to GDS with their hand-off views. The tile passes the whole sign-off, and
the top's state is in the README's table and in ``signoff/pending`` (see `What is not finished`_).

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout with the installed tools, into ``build/``.
``make tile`` builds the tile, ``make top`` the top, and ``make all`` both. A single stage runs
with ``make LEVEL-STAGE`` (for example ``make cse_tile-place``). Each stage writes its database
and DEF as ``build/LEVEL/STAGE.odb`` and ``build/LEVEL/STAGE.def``, and its summary as
``build/LEVEL/reports/STAGE.summary.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - view
     - file
     - state
   * - synthesized netlists
     - ``build/cse_tile/synth.v``, ``build/cse_top/synth.v``
     - built
   * - tile abstract (LEF)
     - ``build/cse_tile/views/cse_tile.lef``
     - built from the routed tile, with every tile routing layer blocked over its outline
   * - tile Liberty, SS, TT and FF
     - ``build/cse_tile/views/cse_tile.slow.lib``, ``cse_tile.typical.lib``, ``cse_tile.fast.lib``
     - built from the routed tile with extracted parasitics, each corner in a session of its own
   * - constraints (SDC)
     - ``constraints/cse_top.func.sdc``, ``constraints/cse_top.shift.sdc``, and the tile's
       ``constraints/cse_tile.*.sdc``
     - written, by mode
   * - routed netlists
     - ``build/cse_tile/views/cse_tile.v``, ``build/cse_top/views/cse_top.v``
     - built, without fillers
   * - parasitics (SPEF)
     - ``build/cse_tile/views/cse_tile.CORNER.spef``, ``build/cse_top/views/cse_top.CORNER.spef``
     - built, each corner in a session of its own (the top at slow and fast)
   * - constraints as read (SDC)
     - ``build/cse_tile/views/cse_tile.sdc``, ``build/cse_top/views/cse_top.sdc``
     - written by the timer after the clock tree, so port delays refer to a register clock pin
   * - GDS of the tile and the top
     - ``build/cse_tile/final.gds``, ``build/cse_top/final.gds``
     - built; the register file has no layout, so its 72 cells in the top's GDS are empty
   * - top abstract (LEF)
     - ``build/cse_top/views/cse_top.lef``
     - built from the routed top, with every routing layer blocked over its outline

The top reads the tile as a macro through its LEF and Liberty, so the top's synthesis waits for
the tile's views. The SRAM has only a typical Liberty view, so every figure that depends on it is
an estimate.

The constraint files read the port clock reference from the sign-off installation. The SDC
views written by the timer stand alone.

The platform's abstract of the register file breaks the M4 spacing rules by itself (its supply
stripes lie 24 nm from 79 of its pins), so the flow and the sign-off read a copy of it whose
stripes start at the macro's own M4 obstruction (``build/views/fakeregfile_128x64.lef``, made by
``flow/common/sram_view.py``). Use the same copy, or a real abstract of the memory, when you place
the block.

Clocks and resets
-----------------

You provide two free-running clocks and two resets. The resets are independent of each other,
and the block needs no order between them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - what you provide
   * - ``core_clk``
     - 0.680 ns (1.4706 GHz) in functional mode, 5.0 ns in shift mode. Setup uncertainty 20 ps,
       hold 8 ps. It enters at the west edge.
   * - ``fabric_clk``
     - 1.250 ns (800 MHz), asynchronous to ``core_clk``, 5.0 ns in shift mode. Setup uncertainty
       38 ps, hold 8 ps. It enters at the south edge.
   * - ``core_rst_n``
     - Active low. Assert it asynchronously and hold it low for at least 5.0 ns while
       ``core_clk`` runs. The release may come at any time, because the block synchronizes it.
   * - ``fabric_rst_n``
     - The same, with ``fabric_clk``.

The 5.0 ns minimum is four ``fabric_clk`` periods and more than seven ``core_clk`` periods. It
covers the reset synchronizers, the reset pipeline to the tiles, the clock gates, which are held
open during reset, and the two clock-crossing transfers, which rely on it (``plan.rst``, Clock
crossings). A shorter reset is not supported. Both clocks must run during their reset, because
every reset inside the block is synchronous.

The AHB-Lite slave captures address phases in registers without reset, so that an access in the
first cycle after a fabric reset is not lost. These registers load only while ``ahb_hready`` is
high, so your interconnect must drive ``ahb_hready`` high for at least one ``fabric_clk`` edge
while ``fabric_rst_n`` is low at power-up, as a default slave does. If ``ahb_hready`` came only
from this slave's own ``ahb_hreadyout``, which is low during reset, the slave could complete a
data phase that no master issued after power-up.

After ``core_rst_n`` rises, the first ``start`` that counts is the one sampled at the third
``core_clk`` edge, and the block clears its grid for 128 cycles before it takes particles.

Port timing budgets
-------------------

The budgets are the share of the period used outside the block. Every input is driven by a
``BUFx2_ASAP7_75t_R``, every output drives 4 fF, and the minimum external delay is 0 ps. Every
input goes into a register and every output comes from one, so the budgets leave the rest of the
period to the block.

.. list-table::
   :header-rows: 1
   :widths: 22 42 14 22

   * - group
     - ports
     - clock
     - external delay
   * - particle stream
     - ``particle_valid``, ``particle_ready``, ``particle_data[71:0]``
     - ``core_clk``
     - 340 ps
   * - drain stream
     - ``drain_valid``, ``drain_ready``, ``drain_data[127:0]``, ``drain_last``
     - ``core_clk``
     - 300 ps
   * - frame control
     - ``start``, ``done``
     - ``core_clk``
     - 270 ps
   * - AHB-Lite slave
     - ``ahb_*``
     - ``fabric_clk``
     - 625 ps
   * - scan
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - chains 0 to 34 on ``core_clk``, chain 35 on ``fabric_clk``
     - 25% of the period

In functional mode the scan budget is 170 ps on ``core_clk`` and 312.5 ps on ``fabric_clk``, and
in shift mode 1.25 ns. ``scan_en`` is timed against both clocks. The reset ports are not timed
against a clock. The path from each reset port to the handshake outputs that it gates is bounded
to one period of its own clock.

Floorplan
---------

The tile is 137.052 x 60.480 um (W:H = 2.27), set from its first synthesis (5,491.8 um2 of cells)
at 68% starting utilization. Its signal pins are all on its north edge on M5, in nine groups of
11.36 um, one facing each SRAM of its slot. It routes on M1 to M6, and its supply pins are M6
straps.

The top holds two rows of four slots. Each slot is a tile, a channel of at most 12 um and a row
of nine upright SRAMs. The south row is placed R0, and the north row is mirrored (MX), so both
SRAM rows face the middle channel, which carries the particle bus and the drain pipelines. The
die is sized by the floorplan script for 62% starting utilization and written to
``build/cse_top/reports/floorplan.summary.rpt``. The target aspect of 2:1 is not met exactly, and
the run records the miss.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins
   * - west
     - ``particle_*``, ``start``, ``done``, ``core_clk``, ``core_rst_n``, ``scan_en``, chains 32
       to 34, and the chains of tiles 0 and 4
   * - east
     - ``drain_*``
   * - south
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``, chain 35, and the chains of tiles 5 to 7
   * - north
     - the chains of tiles 1 to 3, each over its tile, and no pin within 1 um of the keep-out

Pins on the north and south edges are on M5, and pins on the west and east edges on M4 or M6.
Signals route on M1 to M7. M8 and M9 carry power only, and the block's supply pins are its M9
straps, which your grid must reach.

The keep-out for the chip's process and thermal monitor is 24 x 24 um on the north edge, centred
at 40% of the die width. The block puts no cells in it and no routing on M1 to M5, so only
routing on M6 and above crosses it.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.
The tile's grid may drop 1% and the top's 2%. Each SRAM is assumed to draw 1.2 mW, which is an
estimate, and so is every drop figure that rests on it. The SRAM Liberty carries placeholder clock
energies (about 8 mW a macro at this clock), so power and drop are analyzed with a view without
those tables, with the 1.2 mW added to each macro. The top's mesh was sized for an estimated 30 mW
a tile and 20 mW of top cells. On the workload the tile draws 10.86 mW and the whole block about
200 mW with the SRAMs at 1.2 mW each, so every power and drop figure is an estimate. The sign-off
feeds each level's supplies over its top straps (M6 in the tile, M9 at the top), so the drop that
you add for your own bumps comes on top of the figures in the README.

Scan
----

The block has 36 scan chains, and none mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - chains
     - flops
     - clock
   * - 0 to 31
     - tile *t*, chain *c* at index 4\ *t* + *c*
     - ``core_clk``
   * - 32 to 34
     - the top's own core flops
     - ``core_clk``
   * - 35
     - the top's own fabric flops
     - ``fabric_clk``

In shift mode both clocks run at 5.0 ns and ``scan_en`` is 1. ``scan_en`` is also the test enable
of every clock gate. The two flops of each reset synchronizer are not scanned. The chains are
stitched after placement at each level. Their lengths are reported by the flow and are not final
until both levels are routed.

What is not finished
--------------------

``signoff/pending`` lists every item that is still open, with its figure. The top's aspect misses
2:1 and is recorded with its figure. Three mutants of the tile's lane clock gate survive, because
they only keep the gate on and no port shows that.
