Release 1.4: the clean-checkout runs
====================================

Release 1.4 holds the design of commit 78ca226: spare cells at both levels, two spare inputs and
two spare outputs on the tile's east edge, the metal revision in the ID register, the flow margins
of ``flow_margins.rst``, and the ECO stage's trim of the inputs' surplus hold cells, timed in a
session for each mode and corner with its last cell tried on the routed layout
(``input_hold_cells.rst``). Each run below started from a clean clone with an empty build folder.
The sign-off's figures are those of tile-15 and top-59, and the excerpts of their reports are in
"Excerpts of the sign-off reports of tile-15 and top-59".

Release 1.4 was built twice before, from the designs of commits d1a90e5 (runs tile-13 and top-51,
release commit 35cd525) and 952b769 (tile-14 and top-56, release commit 08d2e9d). Both signed off,
but their particle inputs carried delay cells that the sign-off's hold did not need: many in the
first, three in the second. Neither is the base for changes in metal. Their runs are listed at the
end.

Runs
----

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - result
   * - 78ca226
     - ``make ci``
     - 29 steps passed, 0 failed, in 18 minutes beside the sign-off run
   * - 78ca226
     - ``make signoff SIGNOFF_ARGS=--record`` (tile-15, top-59)
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed); 16 project
       steps passed, 0 failed, in 49 minutes beside ``make ci``
   * - 0523d28
     - ``signoff run --release`` at each level, ``make check-base-digest`` and ``make handoff``, on
       the build of 78ca226
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed), side by side in
       29 minutes; the build equals the committed digests; 26 files and the manifest

The two clean builds wrote byte-identical final DEFs at both levels, the same as the integration
build of top-58. The tile's layout and views are those of release 1.4's earlier builds (tile-13
and tile-14), and its digest is unchanged. At the top, the synthesized netlist and the placed,
clock-tree and routed DEFs are those of top-56.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.4
     - release 1.3
   * - core clock setup at SS
     - 0.680 ns, 20 ps uncertainty
     - tile +8.1 ps, top +16.1 ps, flat +15.8 ps
     - tile +19.0 ps, top +19.2 ps, flat +13.2 ps
   * - hold at FF (estimate for the top)
     - 8 ps uncertainty
     - tile +7.4 ps, top +0.03 ps, flat +4.0 ps
     - tile +10.3 ps, top +11.1 ps, flat +10.3 ps
   * - shift mode setup at SS
     - 5.0 ns
     - tile +2.75 ns, top +2.50 ns
     - top +2.77 ns
   * - SLVT share
     - at most 25%
     - tile 5.1%, top 12.8%, flat 6.05%
     - tile 11.5%, top 11.1%, flat 11.5%
   * - static IR drop
     - 1% tile, 2% top
     - tile 0.50% (3.48 mV); top VDD 1.49% (10.4 mV), VSS 1.54% (10.8 mV)
     - tile 0.58%; top 1.42% and 1.48%
   * - power of the workload (estimate)
     - 1.2 mW a SRAM
     - tile 10.79 mW, top 200.0 mW
     - tile 10.86 mW, top 199.3 mW
   * - top outline
     - about 2:1, 62% at the start, at most 144,000 um2
     - 551.232 x 260.820 um, 143,772 um2, 2.11:1 (a listed miss)
     - 551.772 x 260.820 um, 143,913 um2, 2.12:1
   * - tile outline
     - about 1:2.5, 68% at the start
     - 137.052 x 60.480 um, 2.27:1 (a listed miss)
     - the same
   * - scripted registers in their columns
     - all
     - 4,228 registers, 0 outside
     - the same
   * - top clock, insertion at SS and skew of the top's registers
     - port registers within 30 ps of the mean
     - 376.5 ps mean; 25.2 ps at SS and 17.7 ps at FF; port registers within 14.9 ps
     - 389.0 ps; 32.3 and 23.2 ps
   * - placed cells, tile / top / all
     - about 330,000 in all
     - 36,916 / 41,207 / 336,535
     - 36,573 / 40,050 / 332,634
   * - coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - top 99.4% and 98.3%, tile 100% and 100%; mutants 100% at both levels
     - the same
   * - routing, DRC, LVS
     - no class of error beyond a stock block's
     - 0 router violations, 0 judged DRC markers, LVS passes, at both levels
     - the same

Worst paths
-----------

The worst path of each mode, corner and check, from the sign-off's timing reports.

.. list-table::
   :header-rows: 1

   * - level
     - mode, corner
     - setup
     - hold
   * - tile
     - func, SS
     - +8.1 ps, ``particle_data[54]`` to ``in_data[54]``
     - +29.4 ps, ``u_front.u_spline_z.outer_carry`` to ``u_front.u_spline_x.outer_row1[21]``
   * - tile
     - func, FF
     - +127.2 ps, ``particle_valid`` to ``gap_count[3]``
     - +7.4 ps, ``particle_valid`` to ``idle``
   * - tile
     - shift, SS
     - +2747.7 ps, ``scan_en`` to ``u_front_gate.u_icg``
     - +29.4 ps, as func
   * - tile
     - shift, FF
     - +2962.2 ps, ``scan_en`` to ``u_front_gate.u_icg``
     - +7.4 ps, as func
   * - top
     - func, SS
     - +16.1 ps, ``u_drain.ready_seen`` to ``u_drain.drain_data[40]``
     - +14.7 ps, ``particle_data[50]`` to ``u_input.port_data[50]``
   * - top
     - func, FF
     - +170.8 ps, ``particle_data[67]`` to ``u_input.ready``
     - +0.03 ps, ``particle_data[23]`` to ``u_input.port_data[23]``
   * - top
     - shift, SS
     - +2501.4 ps, ``scan_en`` to ``u_ctrl.u_status_receive.dropped[17]``
     - +14.7 ps, as func
   * - top
     - shift, FF
     - +2963.8 ps, ``scan_en`` to ``u_ctrl.u_status_receive.dropped[17]``
     - +0.03 ps, as func

The typical corner is timed too: tile +87.5 and +16.6 ps, top +124.0 and +3.5 ps.

Against release 1.3
-------------------

Both levels' setup and hold stand more than 2 ps below release 1.3's, and the record names what
costs each:

* The tile (+8.1 / +7.4 ps against +19.0 / +10.3 ps): its 42 spare flops on the ungated
  ``core_clk`` branch put the particle port's registers 36 ps before the mean arrival at SS and
  21 ps after it at FF (``metal_only_base.rst``).
* The top's setup (+16.1 against +19.2 ps): its worst path runs from ``u_drain.ready_seen``
  (x = 404.8 um) to ``drain_data[40]``'s register beside its port at the east edge
  (x = 548.5 um), through an OA332 gate of 78 ps and four repair buffers in series, 119 ps, along
  the middle channel. In release 1.3 the worst path lay elsewhere (into a slot 6 SRAM address,
  +19.2 ps), so this one then had at least that margin.
* The top's hold (+0.03 against +11.1 ps): the ECO stage takes every input's surplus delay cells
  off, down to the last cell whose removal the routed layout reads below zero
  (``input_hold_cells.rst``), so the inputs end within one cell of zero. Away from the particle
  inputs the worst hold that the sign-off's FF report lists is +15.4 ps (``scan_in[35]``).

Spares
------

``make check-spares-cse_tile`` and ``make check-spares-cse_top`` on the routed layouts::

    check: 21 clusters, 0 tile tie cells read from build/cse_tile/final.def
    check: PASS mix: 21 clusters of 15 cells and a tie cell; by kind ao22 42, buf2 21, buf4 21, flop 42, inv1 42, inv2 21, nand2 42, nor2 42, oa22 21, tie 21, xor2 21
    check: PASS flop_clocks: 42 spare flops reach their clock port with no clock gate, 42 of them on the tree's leaves (tree built)
    check: PASS flop_chains: 42 spare flops in chains 3 (6 core_clk), 2 (14 core_clk), 1 (4 core_clk), 0 (18 core_clk)
    check: PASS cluster_spread: every spare within 5.0 um of its cluster's centre
    check: PASS reach: 36580 cells, the farthest 17.0 um from a cluster centre (input494 at 25.7 59.8), 0 beyond the bound of 20.0 um
    check: PASS placement: no spare in a keep-out, over a macro or in one of 4228 slice columns
    check: PASS wiring: every spare connected to its tie cell, clock, scan enable and chain alone
    check: 94 clusters, 16 tile tie cells read from build/cse_top/final.def
    check: PASS mix: 94 clusters of 15 cells and a tie cell; by kind ao22 188, buf2 94, buf4 94, flop 188, inv1 188, inv2 94, nand2 188, nor2 188, oa22 94, tie 94, xor2 94
    check: PASS flop_clocks: 188 spare flops reach their clock port with no clock gate, 188 of them on the tree's leaves (tree built)
    check: PASS flop_chains: 188 spare flops in chains 35 (2 fabric_clk), 34 (62 core_clk), 32 (90 core_clk), 33 (34 core_clk)
    check: PASS cluster_spread: every spare within 5.0 um of its cluster's centre
    check: PASS reach: 39687 cells, the farthest 17.8 um from a cluster centre (rebuffer16003 at 137.4 90.6), 0 beyond the bound of 20.0 um
    check: PASS placement: no spare in a keep-out, over a macro or in one of 0 slice columns
    check: PASS wiring: every spare connected to its tie cell, clock, scan enable and chain alone

``make check-metal-revision`` finds the metal revision at 1, each bit's idle tie cell 0.162 um
from the driving one.

Pictures
--------

``doc/images/cse_top_final.png`` and ``doc/images/cse_tile_final.png`` are the finish stage's
pictures of this build. ``doc/images/cse_top_spares.png`` is the top's with each group of spare
cells marked (``make cse_top-spares-picture``).

.. image:: ../doc/images/cse_top_spares.png
   :alt: the routed top with its spare clusters marked in yellow

Release 1.4's earlier builds
----------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - result
   * - 2535d4d
     - ``make ci``
     - 28 steps passed, 1 failed: ``make check-top-abstract`` read the keep-out's corners of the
       551.772 um die from ``doc/integration.rst``, against the abstract's 551.232 um die
   * - 2535d4d
     - ``make signoff SIGNOFF_ARGS=--record``
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed); 15 project steps
       passed, 1 failed, the same ``check-top-abstract``
   * - d1a90e5
     - ``make ci``
     - 29 steps passed, 0 failed
   * - d1a90e5
     - ``make signoff SIGNOFF_ARGS=--record`` (tile-13, top-51)
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed); 16 project
       steps passed, 0 failed
   * - 35cd525
     - ``signoff run --release`` at each level, ``make check-base-digest`` and ``make handoff``
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); 26 files
   * - 952b769
     - ``make ci``
     - 29 steps passed, 0 failed, in 20 minutes beside the sign-off run
   * - 952b769
     - ``make signoff SIGNOFF_ARGS=--record`` (tile-14, top-56)
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed); 16 project
       steps passed, 0 failed, in 47 minutes
   * - 08d2e9d
     - ``signoff run --release`` at each level, ``make check-base-digest`` and ``make handoff``, on
       the build of 952b769
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed); the build equals
       the digests of that commit; 26 files and the manifest

The first build's top gave +16.1 ps setup and +11.8 ps hold, flat timing +15.3 / +11.2 ps, 41,412
placed cells and 200.1 mW. The second's gave +16.1 and +1.0 ps, flat timing +15.8 / +4.9 ps,
41,213 placed cells and 200.0 mW, with three inputs carrying a cell that the sign-off's hold at FF
did without (``particle_data[33]``, ``particle_data[41]``, ``scan_in[17]``, by 0.24 to 0.96 ps on
top-54).

Not checked
-----------

The base digests were written from the integration build of top-58, whose final DEFs equal those
of the release build, and compared with the release build only. The hand-off views were not read
by a tool other than the sign-off and the project's checks. The flat-timing check extracts the top
with the router's extraction; through the tiles' models it reads ``particle_data[23]``'s hold at
-0.0 ps at FF, a figure that it reports and does not judge, where the sign-off reads +0.03 ps. Its
judged flat figure is +4.0 ps.
