Trial metal change on base revision 1
=====================================

Base revision 1 has no released metal change, so a trial change shows that its routed top still
takes one. ``make trial`` flips all four metal-revision bits of the top with every other net held,
so that the ID reads 0x4353_451E, and the sign-off's frozen check judges the result against the
base. The trial is never released or handed off.

In release 1.4 the tie pairs of bits 1 and 3 stood a row below their readers and bit 2's two rows
below, so metal revision 2 routed bit 1's net on M3 to cross the rails between the rows. From base
revision 1 the place stage fixes each pair in its reader's row (``flow/cse_top/metal_revision.tcl``),
and the metal-revision check fails when a pair and its reader stand apart, with release 1.4's
placement as its bad case (``make metal-revision-case``).

The runs below are on the top built from the tree of commit 6b076ea, whose tile is release 1.5's,
and the trial on the tree of 141fe7b+. The eco stage compared the base with a digest written from
that build (``make base-digest``, ``TRIAL_DIGEST=build/checks/base_digest/cse_top.digest``),
because ``base/cse_top.digest`` still holds base 0.

What the trial changes
----------------------

Each bit's net moves from its tie cell to the other cell of its pair, and the idle net of that
cell moves back, so 8 pins of 8 tie cells change and 8 nets with them. The 4 idle nets hold one
pin and no wiring. The other 48,684 signal nets were held as special wiring while the router
routed the 4 bit nets on M1 and M2.

.. list-table::
   :header-rows: 1

   * - bit
     - net
     - reader
     - row
     - moved to
     - new wiring
   * - 0
     - ``_16676_``
     - ``_30784_/C2``
     - ROW_24
     - ``u_tie_low``
     - M2 0.50 um, 2 V1 vias
   * - 1
     - ``_16683_``
     - ``_30791_/A2``, ``A3``
     - ROW_24
     - ``u_tie_high``
     - M2 0.41 um, 3 V1 vias
   * - 2
     - ``_16696_``
     - ``_30805_/A2``, ``A3``
     - ROW_26
     - ``u_tie_high``
     - M2 0.41 um, 3 V1 vias
   * - 3
     - ``_16705_``
     - ``_30812_/A2``, ``A3``
     - ROW_26
     - ``u_tie_high``
     - M2 0.41 um, 3 V1 vias

The base routes these nets on M2 and V1 as well. The eco stage's log::

    eco: metal revision bit 0 from 1 to 0, _16676_ moved to u_ctrl.u_ahb_slave.g_metal_revision\[0\].u_bit.u_tie_low
    eco: metal revision bit 1 from 0 to 1, _16683_ moved to u_ctrl.u_ahb_slave.g_metal_revision\[1\].u_bit.u_tie_high
    eco: 8 pin edits, 8 nets changed
    eco: 48684 nets held
    eco: 1447793 cells, none added, removed, moved or resized

The final stage found 0 router violations and 0 wiring faults. The worst slack of every mode and
corner is the base's (the worst setup path starts at ``core_rst_n`` and has nothing of the
change), and the endpoints that moved are five registers of the control block, by at most
0.085 ps (``reports/final.endpoints.rpt``)::

    func.slow setup: 29082 endpoints, worst +9.61 ps in the base and +9.61 ps changed, 1 moved
        u_ctrl.u_ahb_slave.ahb_hrdata[3]$_DFFE_PP_/D: +665.835 -> +665.819 ps
    func.fast hold: 29074 endpoints, worst +0.78 ps in the base and +0.78 ps changed, 2 moved

``make check-trial`` passed floorplan, SRAM pin reach and metal revision, which reads 14 (bits
3:0 = 1110) with every pair in its reader's row. The spares check failed, as it does on the base
of the same build, on reach alone: 2 cells of 40,390 lie beyond 20 um of a cluster, the farthest
a hold buffer 20.1 um away at the east edge (``hold30243`` at 551.0, 112.7 um). The trial adds
no cell, so this is the base's fault and is left to the owner of the spares and the hold repair.

The frozen check
----------------

``signoff run signoff/cse_top_trial.toml --only frozen`` compares the trial's ``final.def`` with
the base's. Its configuration freezes V2 to M9, the base layers, the pins and the outline::

    PASS  frozen       17 of 17 items passed, 197 s
    SIGNOFF PARTIAL cse_top_trial (not signed off): 1 passed; not run: lock, design, bench, ...

Each of the 14 layers and the base layers, pins and outline reported 0 changes. The figures were
0 cells added, removed, resized and moved, and 4 nets rerouted. The configuration's goals of no
cell added, removed, moved or resized are judged by the sign-off's goals check, which ``--only
frozen`` leaves out, so they rest on these figures. ``make trial-frozen`` ran the same check
again on 141fe7b+ and passed it (17 of 17 items, 216 s).

Time
----

=========================================  ============  ==========================================
Step                                       Wall time     Note
=========================================  ============  ==========================================
``make trial-eco``                         22 s          digest 5.5 s, detailed route 5.1 s
``make trial-final``                       6 min 48 s    most of it the base and trial timing
``make check-trial``                       19 s
``signoff run --only frozen``              3 min 17 s    after 12 min waiting for the top lock
``make trial-moved-base-case``             14 s
``make spares-used-case``                  10 s
=========================================  ============  ==========================================

Not covered
-----------

The trial's netlist is not compared with any RTL. It differs from the base's RTL in bits 3:0 of
the ID alone, which the metal-revision check reads from the layout. Nothing of the trial was run
through the rest of the sign-off, the testbench or a gate-level simulation. The tile has never
been taken through a metal change.

The base with the pairs fixed in their readers' rows
----------------------------------------------------

The top of commit 86113b3, built the same way without the change to the place stage, put all four
readers in other rows than their pairs (ROW_23, ROW_25, ROW_27 and ROW_25 against ROW_24 and
ROW_26), so base revision 1 needed the fix as much as base 0. Its spares check fails on reach
too (1 cell at 20.1 um, ``hold29433`` at 551.0, 112.7 um), so that fault is not the change's.

The two builds differ in the top's setup, by the ECO stage's summaries:

.. list-table::
   :header-rows: 1

   * - figure at the slow corner
     - 86113b3
     - 6b076ea (pairs in their rows)
   * - placement, ideal clocks
     - +26.7 ps
     - +27.0 ps
   * - clock tree stage
     - +4.7 ps
     - +16.6 ps
   * - routing stage
     - +32.6 ps
     - +15.1 ps
   * - ECO stage, ``func`` session
     - +30.5 ps
     - +9.6 ps
   * - worst path after the ECO stage
     - input ``drain_ready`` to the register of ``drain_data[25]``, +29.9 ps
     - register of ``drain_data[124]`` to its port, +5.0 ps
   * - core clock mean insertion after routing
     - 375.6 ps
     - 385.5 ps
   * - cells after the ECO stage
     - 40,868
     - 41,257

The fixed cells change the input of every later stage, and the order of the two builds turns over
from the clock tree stage to routing, so this pair of builds cannot tell what fixing the four
readers costs from the spread between builds. The drain output paths that set +9.6 ps are those
that review row G4 names. Hold at the fast corner was +1.2 ps against +0.8 ps.
