Release 1.5: metal revision 2
=============================

Release 1.5 is metal revision 2 of the top, a change made in metal alone on the routed top of
release 1.4 (design of commit 78ca226). It fixes two defects of the control logic that a reading
of the RTL against the interface found (F1 and F2 of the design review, "Reading of the control
RTL against the interface"), and sets the ID's metal revision to 2, so the ID reads 0x4353_4502.
Every cell of the base, fill included, stays where it was. The tile is not changed.

The change is the stage ``make m2`` (``flow/cse_top_m2/m2.mk``) on the rebuilt base. Its RTL and
testbench changes are ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies to a copy of
``rtl/`` and ``tb/`` in ``build/cse_top_m2/src``. Its sign-off configuration is
``signoff/cse_top_m2.toml``. The testbench runs are recorded in "Release 1.5: the testbench of
metal revision 2".

The fixes
---------

F1 needs one term more in the status request's next state, ``req`` withdrawn while the core sees
the fabric side in reset. Synthesis built that next state as one OA211 gate, (``fabric_alive`` |
``req``) & ``rst_n`` & ~``ack_sync``, and revision 2's rule is the same gate without ``req``. The
stage moves the gate's ``req`` pin onto the ``fabric_alive`` net, which is its other OR input, so
F1 costs no cell and one net edit.

F2 clears DROPPED in the cycle of the clear and in the next one. Every counter's next state takes
the count enable ~``clear_counters`` & ``rst_n`` from one AND2 gate, through a tree of seven
buffers and inverters. The stage walks that tree and finds 35 pins whose cones reach DROPPED's
registers alone (30 of the true enable, 5 of the inverted one) and none that reach DROPPED and
another counter through one gate. It moves those pins to a new enable built from six spares of
cluster ``south03``, 7.3 um from the clear register. The enable comes late, from the core reset's
synchronizer through a chain of eight buffers, so the fix puts one gate on it: the OA22 gate, with
the inputs of each pair joined, is the AND of the enable and the late clear's inverse.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - place (um)
     - use
   * - ``spare_south03_inv1_0``
     - INVx1_ASAP7_75t_R
     - 114.70, 6.48
     - ``clear_counters`` true, from the clear register's QN
   * - ``spare_south03_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 112.16, 6.21
     - ``clear_counters`` one cycle late, on the ungated ``core_clk`` branch
   * - ``spare_south03_oa22_0``
     - OA22x2_ASAP7_75t_R
     - 112.81, 6.48
     - enable of DROPPED, AND of the count enable and the late clear's inverse
   * - ``spare_south03_nand2_0``
     - NAND2x1_ASAP7_75t_R
     - 112.16, 6.75
     - inverted enable, for the 5 inverted pins
   * - ``spare_south03_buf4_0``
     - BUFx4_ASAP7_75t_R
     - 114.32, 6.48
     - enable of the 22 pins west of the cluster
   * - ``spare_south03_buf2_0``
     - BUFx2_ASAP7_75t_R
     - 113.45, 6.75
     - enable of the 8 pins east of the cluster

The spare flip-flop stays in its scan chain, with only its D moved, and DROPPED's 32 registers and
the spare flip-flop reach ``core_clk`` through buffers alone, so the late clear is taken at every
edge at which the counter is. Feeding DROPPED from the D side of the ``dropped`` flag was not
taken: that flag lies 90 um from the counter, and its register would then have no load.

Three versions of the fix were timed on the integration build, in OpenROAD on the kit's
extraction at SS:

.. list-table::
   :header-rows: 1

   * - run
     - the enable of DROPPED
     - DROPPED's worst setup at SS
   * - m2-1
     - NAND2, INVx2 and BUFx4 in series after the count enable
     - -88.1 ps (``dropped_count[9]``): the NAND2x1 took 109 ps with 6 loads and a 193 ps slew
   * - m2-2
     - the OA22 gate driving the 22 west pins and a buffer for the 8 east ones
     - +16.7 ps (``dropped_count[2]``): the OA22 gate took 108 ps with 23 loads and a 145 ps slew
   * - m2-3
     - the OA22 gate driving a buffer for each side (the stage as committed)
     - +68.4 ps (``dropped_count[9]``), against +172.6 ps in the base

The metal revision's bits 0 and 1 move to the other cell of their tie pairs, which turns 0001
into 0010. Bit 1's pair stands a row below the cells that read it, so its net crosses the rails
between the rows on M3, as the base's net does. Routing that net on M1 and M2 alone left a short
to VSS on the M1 rail.

The testbench
-------------

The bench patch checks both fixes from the ports, inside the base's ``reset_fabric`` and
``clear_start`` runs (the sign-off takes at most 12 runs), and expects ID 0x4353_4502. On release
1.4's RTL ``reset_fabric`` fails with 80 checks and ``clear_start`` with 11, and on the patched RTL
both pass (run m2-bench-6 of "Release 1.5: the testbench of metal revision 2")::

    ERROR [core 95594, 65004060] status_reset frame end step 0: FRAMES read 1 at 65003435, but the core reached 2 54.925 ns before
    ERROR [core 15153, 10304060] clear_dropped pass 0 offset 6: DROPPED read 1, expected 0, the drops among the last 29 transfers

In the sign-off of the revision the bench passes every run on the patched RTL and on the revision's
netlist, with the coverage and mutant figures of the clean-checkout run below.

Routing with every other net held
---------------------------------

The stage first compares the rebuilt base with ``base/cse_top.digest`` and stops on any
difference (``make m2-moved-base-case``, in CI, moves one filler by a site and sees it stop and
name the filler). It then makes the 55 pin edits of the fixes by query, takes the wiring off the
21 nets that they change, and turns every other signal net's wires and vias into special wiring
of the same shapes, which the router leaves alone and routes beside. The router then routes the
21 nets on M2 and M3, and the stage splices their wiring into the base's DEF. The whole stage takes
about 20 s, and two runs at 8 threads wrote the same DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - pin edits
     - 55 (``reports/eco.edits.rpt``)
   * - nets changed / rerouted
     - 21 / 19 (two of the changed nets are the idle tie outputs, with one pin)
   * - router violations, wiring faults
     - 0, 0
   * - cells added, removed, moved, resized
     - 0 (the stage's own check, and the sign-off's frozen figures)
   * - masks that differ from release 1.4
     - M1, V1, M2, V2, M3, V3, M4, V4 and M5: the new wiring lies on M1 to M3, and the wiring that
       it replaces reached M4 and M5
   * - masks that are the same
     - V5, M6, V6, M7, V7, M8, V8 and M9, the frozen layers of the configuration

A one-off run of the sign-off's frozen check on the integration build, with every layer from M1
to M9 listed, confirms the split. It passed the base layers, pins, outline and V5 to M9 with 0
changes and failed each of the others::

    fail layer/M2: 19 changes: _04607_ (VIA12 new at 114.723 6.525), _16650_ (VIA12 new at 122.067 3.429), ...
    fail layer/V3: 8 changes: _04607_ (VIA34 gone from 118.593 9.708), _17252_ (VIA34 gone from 111.537 11.34), ...
    fail layer/M5: 4 changes: net11709 (VIA45 gone from 122.556 1.116), net11712 (VIA45 gone from 100.236 10.14), ...
    pass layer/V5: 0 changes

M1 changes only by the enclosures of new VIA12 vias on the cells' pins. Keeping the old wiring of
each changed net and adding or cutting only the branches at its moved pins would leave more masks
as they are, but the stage routes each changed net whole.

.. image:: ../doc/images/cse_top_m2_change.png
   :alt: the changed area, 91 to 136 um by 0 to 14 um, with the used spares in orange

The picture (``build/cse_top_m2/change.png``) shows the changed area: the six used spares in
orange, the other spares in blue, the cells with an edited pin in light blue, and the wiring of the
changed nets (M2 red, M3 green, vias black).

Timing against the base
-----------------------

The stage times the changed top and the base in OpenROAD, a session for each mode and corner on
the kit's extraction, and compares every endpoint (``reports/final.endpoints.rpt``). The worst
slacks are those of the base but for the hold at SS, and every endpoint whose slack moved falls in
one of the causes below.

.. list-table::
   :header-rows: 1

   * - session
     - base
     - revision 2
   * - func, SS, setup / hold
     - +16.06 / +14.70 ps
     - +16.06 / +14.22 ps
   * - func, FF, setup / hold
     - +162.80 / +0.03 ps
     - +162.80 / +0.03 ps
   * - shift, SS, setup / hold
     - +2501.40 / +14.70 ps
     - +2500.95 / +14.22 ps
   * - shift, FF, setup / hold
     - +2963.78 / +0.03 ps
     - +2963.79 / +0.03 ps

In the functional mode at SS, 5,883 of 29,084 endpoints moved by 0.01 ps or more in setup:

* 199 lie on paths through a changed net, and moved by -104.2 to +10.7 ps. Those are DROPPED's
  registers and the other counters, whose enable net gained the OA22 and NAND gates. The worst is
  ``u_frame.particles[31]``, +54.2 ps against +55.1 ps.
* 725 moved with their capture clock (-2.1 to +1.1 ps), and 4,958 with their launch clock, input
  budget or data path (-0.6 to +0.3 ps). The new wires and the removed ones change the coupling
  capacitance of 688 neighbouring nets on the kit's extraction, 27 of them clock nets (for example
  ``clknet_11_6__f_core_clk``, 0.1 fF less), so the clock arrives earlier or later at their
  registers.

The hold at SS falls from +14.70 to +14.22 ps on ``u_input.port_data[50]``, a particle input. Its
required time is the same, and its arrival is 0.48 ps earlier: the input's budget counts from the
register nearest the mean clock arrival, and that arrival moved with the clock nets' coupling.

Clean-checkout runs
-------------------

Each run started from a clean clone with an empty build folder. The first sign-off of the release
design, on commit f548243, passed the tile and the base top and every project check of both tops,
but the revision's sign-off stopped at once::

    error run: design: there is no file build/cse_top_m2/design.json

``make m2`` built the revision's layout and views but not the design description of the patched
sources, which only ``make m2-src`` wrote, and CI had called that itself. Commit 4091e57 makes
``make m2`` write it, and the whole sign-off was run again from a clean clone of that commit.

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - result
   * - f548243
     - ``make ci``
     - 45 steps passed, 0 failed, in 33 minutes beside the sign-off's build
   * - f548243
     - ``make signoff SIGNOFF_ARGS=--record`` (tile-16, top-61, m2-4)
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), ``SIGNOFF FAIL
       cse_top_m2`` (no design description); 26 steps passed, 1 failed, in 66 minutes
   * - 4091e57
     - ``make ci``
     - 45 steps passed, 0 failed, in 34 minutes beside the sign-off's build
   * - 4091e57
     - ``make signoff SIGNOFF_ARGS=--record`` (tile-17, top-62, m2-5)
     - ``SIGNOFF PASS cse_tile`` (26 passed), ``SIGNOFF PASS cse_top`` (28 passed), ``SIGNOFF PASS
       cse_top_m2`` (29 passed); 27 steps passed, 0 failed, in 89 minutes
   * - bc0aea1
     - ``signoff run --release`` on the build of 4091e57, ``make check-base-digest``, ``make
       handoff``
     - ``SIGNOFF PASS cse_tile`` (27 passed), ``SIGNOFF PASS cse_top`` (29 passed) and ``SIGNOFF PASS cse_top_m2`` (30 passed); the tile and the base top equal the committed digests; 26 files and the
       manifest

All three builds wrote the same layouts: the tile's and the base top's final DEFs and GDS are
byte-identical to release 1.4's (runs tile-15 and top-59), and the revision's DEF, GDS, netlist and
the synthesized netlist of the patched RTL are byte-identical to the integration build's (m2-3).

The first ``--release`` run of the revision ran beside the tile's and was ended by the kernel,
out of memory, after its bench check had passed (``Out of memory: Killed process``, 9.1 GB
resident, with 40 GB in use on the machine). It was run again alone, and so was the top's.

The revision's sign-off (m2-5) reads setup +16.1 ps at SS and hold +0.03 ps at FF, as the base
(top-62) does, and hold +14.2 ps at SS against the base's +14.7 ps. Its power (200.0 mW), drop
(1.49% of VDD, 1.54% of VSS), coverage (99.4% of lines, 98.3% of branches) and mutants (30 of
30, 20 of 20 in control logic) are the base's. Among the worst paths that the excerpts list,
``drain_ready`` to ``u_drain.drain_data[52]`` reads +28.5 ps against +29.0 ps in the base: it
does not pass a changed net and moves with the coupling of its clock, as above. The frozen items
of m2-5::

    pass  frozen base_layers: 0 changes
    pass  frozen pins: 0 changes
    pass  frozen outline: 0 changes
    pass  frozen layer/V5: 0 changes
    figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=19

The time of ``make ci`` grew from 18 to 34 minutes with the revision's build, its timing against
the base, its bench and its checks, over the 30 minutes that CI aims at. Those runs were made
beside the sign-off's build, which took the same cores.

Not run
-------

The revision was timed against the base by OpenROAD in the flow's own sessions, endpoint by
endpoint, and by the sign-off command only as a whole. No run took out any one of the fixes to
see which endpoints it alone moves.
